===========================
place-1 and place-2: placement
===========================

place-1 was the first global placement of the full design. Its worst path (-47 ps at SS) ran
from a lookup-copy macro's read data through the key compare and the hit and allocate decision
into the waiter macros' write data. The retry-queue select sat in that path. The merge table was
changed to take the retry select off the write-data path, before the RTL was committed.

place-2 is the committed RTL of d0cb373 with the flow of 83dd352.

::

   wns max -11.14
   tns max -54.51
   worst slack min -10.12

The worst setup path (``runs/excerpts/place2_worst_setup_ss.txt``) starts at a lookup-copy
macro (240 ps clock to output with the 10% derate), runs through 36 bits of key compare
(XOR and AND trees), the hit and update select and four placement buffers on fanouts of 7 to 13,
and ends at ``u_merge_table.written_count_q[0]`` at 850 ps against 839 ps required. It is logic
depth, not distance, since the lookup macros and the waiter pair sit side by side in the
north-west. The miss is within 5% of the period (44 ps), and timing repair after the tree has
not run yet. The worst hold (-10.1 ps) is at the first stages of the reset synchronizers, fed
straight from their pins with ideal clocks, and is left to hold repair after the tree.

Scan swap took 10,608 flops to SDFH and kept the four reset synchronizer flops. Stitching gave 16
chains on clk of 657 or 658 flops and one on pclk of 84. The project's floorplan check passed
every item (3:2 outline, 51.9% utilization before repair, no cell in a halo, pins on their edges,
nine facing pairs in the planned orientations, M7 top layer, 17 chains), and the scan shift
simulation passed all 17 chains on the placed netlist. ``signoff run --early`` on this database
passed lock, placement (taps), constrained, exceptions and sdc.

The placement picture is ``runs/placement.png`` and the floorplan ``runs/floorplan.png``.
