include = "signoff/layton_emb_1200_test.limits.toml"
design = "design_2_1.json"
patience = 4

[vars]
final = "6_final"
results = "build/flow/results/asap7/layton_emb/v2_1"
views = "build/views_2_1"

# Release 2.1 is the 1.2 GHz grade with its test modes closed: release 1.2.1's RTL with the mends
# of eco/order_2_1/ and the test logic of eco/test_2_1/, synthesized at 833.3 ps and laid out with
# release 2.0's flow.
# files.synth is its own synthesized netlist.
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

# RELEASE TARGETS
# As release 2.0's: cell area at most 5% over release 1.3's, and power at most release 1.3's scaled
# by the clock, plus 5%.
[[goal]]
figure = "cell_area_um2"
max = 10144.0

[[goal]]
figure = "power_mw"
max = 181.7

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "at_speed"
sdc = ["constraints/at_speed.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after placement and stitched again by clock leaf after the tree; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "req_addr[6]"]
reason = "rows are 128 bytes and table bases are 128-byte aligned, so the low seven address bits are always zero"

[[allow]]
what = "unread_input"
names = ["idx_data[52]", "idx_data[53]", "idx_data[54]", "idx_data[55]", "idx_data[56]", "idx_data[57]", "idx_data[58]", "idx_data[59]", "idx_data[60]", "idx_data[61]", "idx_data[62]"]
reason = "bits 62 to 52 of the index word are reserved and ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.cfg_request", "u_cfg_regs.cfg_acknowledge"]
reason = "the request and acknowledge lines of the four-phase APB handshake, each through its own sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset is synchronized again into pclk, so that the bridge ends an access to a core in reset with apb_pslverr"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.cfg_write_data", "u_apb_bridge.cfg_address", "u_apb_bridge.cfg_write"]
reason = "held by the bridge from before the request rises until the acknowledge is seen, and read by cfg_regs only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.cfg_error", "u_cfg_regs.cfg_read_data"]
reason = "held by cfg_regs while the acknowledge is high, and taken by the bridge only on the synchronized acknowledge"

# The capture mode leaves test_mode free, so the core reset pin reaches the bridge's synchronizer
# of the core reset through the bypass of u_core_reset.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset_sync.stage1"]
modes = ["capture"]
reason = "in test mode the core reset pin passes u_core_reset's bypass and is synchronized into pclk by the bridge, as the synchronized core reset is in function"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["capture"]
reason = "test_mode is static through a test session; the capture mode leaves it free only to time its own paths, which reach the pclk registers through the reset bypass"

# HAND-OFF VIEWS
# The abstract, the timing models and the clock reports of the release are committed, and each
# release run compares them with the ones that make views21 has just built.
# The release keeps release 2.0's slot in the chip, so its abstract must also equal release 2.0's
# committed one byte for byte: ports, directions, pin shapes, pin order and outline. The abstract's
# obstructions cover the whole die on every layer, so nothing else in it follows the layout.
[[rebuilt]]
committed = "handoff/grade_1200/layton_emb.lef"
built = "$views/layton_emb.lef"

[[rebuilt]]
committed = "handoff/grade_1200_test/layton_emb.lef"
built = "$views/layton_emb.lef"

[[rebuilt]]
committed = "handoff/grade_1200_test/layton_emb_*.lib"
built = "$views/layton_emb_*.lib"

[[rebuilt]]
committed = "handoff/grade_1200_test/layton_emb_clock_*.txt"
built = "$views/layton_emb_clock_*.txt"

[[rebuilt]]
committed = "handoff/grade_1200_test/layton_emb_spares.txt"
built = "$views/layton_emb_spares.txt"

[[rebuilt]]
committed = "handoff/grade_1200_test/layton_emb_scan_chains.txt"
built = "$views/layton_emb_scan_chains.txt"

# A model as the model writer leaves it, without the block's derated margins, must fail the view
# check, since the writer sets the block's derates aside and the inputs then read better than on
# the block.
[[fault]]
name = "model_without_margins"
build = "cp build/views_2_1/raw/layton_emb_func_slow.lib build/views_2_1/layton_emb_func_slow.lib"
command = "scripts/check_views --model func_slow --work build/check_views_2_1_fault --odb build/flow/results/asap7/layton_emb/v2_1/6_final.odb --spef build/flow/results/asap7/layton_emb/v2_1/6_final.spef --lef build/views_2_1/layton_emb.lef --models build/views_2_1 --sdc func=constraints/func_1200.sdc"
says = "more optimistic than the block"
release = true
needs = ["build/flow/results/asap7/layton_emb/v2_1/6_final.odb", "build/flow/results/asap7/layton_emb/v2_1/6_final.spef",
         "$views/layton_emb.lef", "$views/layton_emb_func_slow.lib", "$views/raw/layton_emb_func_slow.lib"]

# A database with the spare clusters of the middle of the die removed must fail the spare map's
# reach to a whole cluster.
[[fault]]
name = "spare_clusters_removed"
build = "openroad -python -exit -no_init tests/faults/drop_spare_clusters.py build/flow/results/asap7/layton_emb/v2_1/6_final.odb"
command = "scripts/spare_map build/flow/results/asap7/layton_emb/v2_1/6_final.odb"
says = "from a whole cluster, more than 20 um"
release = true
needs = ["build/flow/results/asap7/layton_emb/v2_1/6_final.odb"]

# SCAN CHAIN ORDER
# Two flops of one chain on different clock leaves trade places, which leaves the chain whole but
# enters both leaves twice, and must fail the chain check's leaf order.
[[fault]]
name = "chain_flops_swapped"
build = "openroad -python -exit -no_init tests/faults/swap_chain_flops.py build/flow/results/asap7/layton_emb/v2_1/6_final.odb"
command = "scripts/scan_chains build/flow/results/asap7/layton_emb/v2_1/6_final.odb"
says = "SCAN CHAINS FAIL"
release = true
needs = ["build/flow/results/asap7/layton_emb/v2_1/6_final.odb"]

# TEST LOGIC
# A planted functional change in release 2.1's sources (bit 0 of every register file's read data
# from its bypass with test_mode low) must fail the proof that the test logic leaves the function
# as it was, and a bypass word taken from the lookup copy's own write data must fail its loop check.
[[fault]]
name = "test_logic_functional_change"
build = "patch -d build/eco21 -p1 -s < tests/faults/test_logic_functional_change.patch"
command = "tests/formal/test_logic_equiv --equiv --work build/formal/test_logic_fault_equiv"
says = "TEST LOGIC EQUIV FAIL"
release = true

[[fault]]
name = "test_logic_loop"
build = "patch -d build/eco21 -p1 -s < tests/faults/test_logic_loop.patch"
command = "tests/formal/test_logic_equiv --loops --work build/formal/test_logic_fault_loops"
says = "TEST LOGIC LOOPS FAIL"
release = true

# READ LIMIT FAULTS
# Each plants one change in the READ_LIMIT patch under eco/, and make r21_sources applies it again
# with release 2.1's other patches.
[[fault]]
patch = "tests/faults/read_limit_off_by_one.patch"    # the compare admits a request with limit reads outstanding
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_zero_bypass.patch"   # a limit of 0 holds every request and any other limit caps nothing
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_free_lost.patch"     # a freed entry is not subtracted, so the count only grows
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_transfer_lost.patch" # a request transfer is not counted
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_decode.patch"        # READ_LIMIT decoded at 0x00C
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/read_limit_reset.patch"         # the core reset sets the limit to 511
build = "make r21_sources"
fails = "bench"

# RESPONSE ERROR FAULTS
# Each plants one change in the STATUS.response_error patch under eco/response_error/, and make
# r21_sources applies it with release 2.1's other patches.
[[fault]]
patch = "tests/faults/response_error_not_sticky.patch" # the bit follows the count pulses, 1 only in the cycle after a row is counted
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/response_error_one_event.patch"  # only a dropped row sets the bit, a framing error alone does not
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/response_error_apb_reset.patch"  # the synchronized APB reset, wired into cfg_regs, clears the bit
build = "make r21_sources"
fails = "bench"

[[fault]]
patch = "tests/faults/response_error_wrong_bit.patch"  # STATUS reads the bit at bit 3 and 0 at bit 2
build = "make r21_sources"
fails = "bench"

# CAPTURE SIMULATION
# A scan flop whose D is taken from an SRAM's read data ahead of its bypass must capture an unknown
# value and fail the capture simulation.
[[fault]]
name = "capture_x_source"
build = "python3 tests/faults/capture_x_source.py build/flow/results/asap7/layton_emb/v2_1/6_final.v"
command = "scripts/capture_sim build/flow/results/asap7/layton_emb/v2_1/6_final.v build/flow/results/asap7/layton_emb/v2_1/scan_chains.txt --work build/dft/capture_fault"
says = "CAPTURE SIM FAIL"
release = true
needs = ["build/flow/results/asap7/layton_emb/v2_1/6_final.v", "build/flow/results/asap7/layton_emb/v2_1/scan_chains.txt"]

# TESTABILITY
# The tool's own case with its flop f1 tied off must fail the fault on u_nand that the case expects
# to be detected.
[[fault]]
patch = "tests/faults/testability_planted.patch"
build = "make testability_env"
command = "make testability_case"
says = "TESTABILITY FAIL"
