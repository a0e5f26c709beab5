Bench: reset runs from a random start, result port rule
=======================================================

The three reset runs now start every register, macro word and bench variable from a random value
(``+verilator+rand+reset+2``) and power up with both resets at their minimum lengths. The testbench also fails a run
when the peak picker waits on ``rec_ready``, judged at the result port as three records in a row, or when ``res_clk``
stops while the core runs. The RTL was not changed.

1. Failure found on the way
---------------------------

The first random starts failed with seed 3 in all three reset runs. The testbench released both resets at time 0 and
asserted them 1 ns later, and the log showed a record that the chip never made. ::

   ERROR     558.7 ns: coarse record 9a66228dfb330ced has reserved bits set

The core synchronizer's output started low, so the falling edge of ``rst_n`` gave no edge at ``rst_core_n``. The
result FIFO's write pointer sits on a clock gated by ``rec_valid`` and kept its start value (01), so the output side
sent slot 0 after the release. A flip-flop in silicon is held by the reset level, so this is a property of the RTL
simulation and not of the design. Every run now keeps both resets released for three clk_apb periods, until every
synchronizer output is high, and arms the port checks at the first falling edge. Seeds 1 to 20 then pass all three
reset runs.

2. Checks seen to fail
----------------------

Each new check was run once on a scratch copy of the RTL, which was not committed. The results are listed below.

==========================================  =============  ===================================================
Scratch change                              Run            Result
==========================================  =============  ===================================================
Output side paused for 200 clk_res cycles   virus_readout  Three records in a row at 316,926 ns, then the
after record 100                                           overwritten records in the model compare
``res_clk`` held for ten clk_core cycles    apb_regs       ``res_clk stopped`` at 25,752 ns
``long_code`` without its reset             reset_apb      Passes from a zero start, fails from the random
                                                           start (0x18 reads 0xa1 after the power-up)
==========================================  =============  ===================================================

3. Figures
----------

The figures come from ``signoff run signoff/alabama_ldp.toml --only lock,design,bench,coverage,mutants -j 4``.

=========================  ==========================  ==========================
Figure                     Before                      After
=========================  ==========================  ==========================
Bench                      12 of 12 runs, 60 s         12 of 12 runs, 58 s
Simulation of the runs     25.6 s                      22.2 s
Lines covered              98.3% (1,297 of 1,320)      99.2% (1,309 of 1,320)
Branches covered           97.6% (564 of 578)          98.4% (569 of 578)
Mutants, all modules       26 of 30 (bar 26)           26 of 30 (bar 26)
Mutants, control logic     16 of 20 (bar 14)           16 of 20 (bar 14)
Whole command              7 min 24 s                  7 min 48 s
=========================  ==========================  ==========================

The mutants check took 467 s against 443 s before. The same
eight mutants survive. Their reasons are given in section 6 of ``tests/cases/README.rst``, and none of them changes a
port in functional operation with fault-free macros.

4. Not checked
--------------

Gate-level simulation was not run. In the mutant runs the run's own ``+verilator+rand+reset+2`` comes after the
all-ones start of sign-off and overrides it, so the gate-level runs are expected to start the reset runs from random
values in all four of their starts. The three reset runs share the seed that sign-off passes, so they start from the
same random values.
