# Testability case

`small.v` has three scan flops on one `clk` chain, an ICG on `f2` with its test enable on
`test_mode`, an SRAM (`fakeram7_256x32`) as the X source, one unscanned flop, a tie cell, a
redundant AND and a cell that only drives an SRAM address. `expected.txt` gives the verdict of
every collapsed class, worked out by hand, plus a few class members.

    scripts/testability --netlist tests/cases/testability/small.v \
        --chains tests/cases/testability/small_chains.txt --work build/testability/small \
        --expect tests/cases/testability/expected.txt --expect-detected u_nand/Y:sa0 --min-coverage 50

The run passes. Half of the 56 classes are untestable by construction, hence the lower minimum.
With `tests/faults/testability_planted.patch` applied (`patch -p1`), `f1` no longer observes
`u_nand`, and the same command prints `TESTABILITY FAIL`.
