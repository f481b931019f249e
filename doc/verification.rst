Verification
============

The block is verified against the Interface and Specification chapters by a
Python reference model, a self-checking top-level testbench, two Murphi models
of the pin-table protocol and a four-state simulation after reset. The
testbench and the model were written from the specification, not from the
RTL. Sign-off runs the testbench through the ``signoff`` command, which also
measures its coverage and the share of injected faults (mutants) it catches.

Reference model
---------------

``model/texel_model.py`` decodes a request, places the probes, applies clamp
or wrap, and gives each texel's line address and position, the set index with
its folded bits, the tag bank and the data bank. ``model/make_cases.py``
writes the request and beat vectors in ``tests/cases`` from it. The tests of
the model (``make model-test``, 18 tests) check the data bank function on
every 4 x 2 and 2 x 4 window of aligned quads, and check on a grid of 1/16
texel in slope, step and start position that every group of a walk within 14
degrees of an axis with steps of at most one texel fits such a window and
touches at most four lines in distinct tag banks. Two of the tests show that
the checks fail on the earlier bank function and on steeper walks. The model
also gives the beats of a back-to-back stream of samples and its rate when
one request is accepted per cycle and each group takes one cycle, which is 16
texels per cycle for four-probe samples and one sample per cycle for
one-probe samples.

Testbench
---------

The testbench (``tb/``) drives sample requests, an L2 model that takes
requests with random backpressure and answers out of order after random
latencies, the filter unit's ``tex_ready`` and the register port on its own
clock. A scoreboard computes every expected beat from the request fields, and
a port checker holds every valid/ready port to its rules (a valid is held
until its transfer, an id is never sent again while outstanding, nothing is
transferred while ready is low, no control output is unknown after reset).

=====================  ==========================================================
Run                    What it checks
=====================  ==========================================================
``workload``           Back-to-back all-hit 16-probe samples within the
                       throughput condition, after a warm-up. It prints
                       ``texels_per_cycle`` and the window used for power
``latency``            Isolated all-hit samples. It prints ``hit_latency_cycles``
``cases``              The vectors of ``tests/cases`` from the reference model
``misses``             Misses with out-of-order fills
``backpressure``       Random ``tex_ready``, ``l2_req_ready`` and fill timing
``core_reset``         Core reset in mid-traffic with misses outstanding, old
                       fills after the sweep, a fill taken on the last edge
                       before the reset, a request held on ``l2_req`` through
                       the reset, the reset timing of the ready outputs, and an
                       access in the first cycle after the reset. Also core
                       resets in back-to-back streams with ``req_valid`` held
                       high, at each phase of 16-probe walks that keep the
                       request buffer full and behind a ``tex_ready`` stall.
                       One of them must meet a request taken at the edge
                       where ``req_ready`` falls. Every sample accepted after
                       the reset must return once and in order
``register_reset``     Register-port reset alone in mid-traffic and in
                       mid-access, then a core reset within one L2 latency
``registers``          Every register, reset values, unused addresses, the
                       counters over a cold and an all-hit pass, the prefetch
                       reserve, and the register port clocked by ``clk`` with
                       ``test_mode`` high. With fills held, single lines and
                       groups of four lines must stop exactly at the reserve,
                       and the groups are sent back to back and with one and
                       two idle cycles between them
``conflicts``          Two textures 8 KB apart at one footprint, a vertical walk
                       with step 4 in a texture 128 texels wide, three textures
                       64 KB apart, back-to-back misses in one set, and a miss
                       into a full set followed by a lookup of each old line
                       0, 1 and 2 idle cycles later, in every tag bank
``pinning``            A long ``tex_ready`` stall with a conflicting miss in the
                       same set, and a lookup waiting on a full set
``rates``              Rates for steps between one and two texels and for 45
                       degree walks (information lines), and the
                       within-condition rate, which must be 16. After a
                       drain, back-to-back all-hit four-probe samples within
                       the throughput condition on a second texture, after a
                       warm-up. It prints ``short_texels_per_cycle``, which must
                       be 16. Then one-probe samples, which must be accepted
                       in each of 128 cycles and leave at one per cycle.
                       It prints ``single_samples_per_cycle``
``miss_count``         Every probe a miss, with fills one cycle after their
                       requests, until ``MISSES``, ``LOOKUPS`` and ``STALLS``
                       pass 65,536 (about 141,000 cycles). At three points
                       ``SAMPLES``, ``LOOKUPS`` and ``MISSES`` must equal the
                       testbench's counts, and the rise of ``STALLS`` must
                       lie between the cycles of the pass less its beats and
                       1,000 below that
=====================  ==========================================================

The testbench of release 1.1 is the one above with the patch in ``eco/``,
written from the interface, which adds the counter clear to three runs:

=====================  ==========================================================
Run                    What release 1.1 adds
=====================  ==========================================================
``registers``          Writes to ``ID``, ``STATUS``, ``CONFIG`` and every address
                       one bit from a counter's leave the counters as they are,
                       and two reads return the same count. A clear at each
                       byte offset of each counter zeroes that counter alone,
                       clears back to back cover every ordered pair, and clears
                       when idle read 0 twice. With traffic running, a cleared
                       ``SAMPLES`` must lie between the samples counted from the
                       clear's ``reg_ack`` to the read's ``reg_req`` and from
                       the clear's ``reg_req`` to the read's ``reg_ack``, a
                       cleared ``LOOKUPS`` or ``MISSES`` at most four a cycle of
                       that window and ``STALLS`` one, and the counters not
                       cleared must end at the testbench's totals. With
                       ``SAMPLES`` at 0xFF, the 256th sample is offered from 5
                       cycles before to 16 after the clear's ``reg_req``, and
                       no read may show a stale carry
``core_reset``         A clear of ``SAMPLES`` raised while ``rst_n`` is low, at
                       the first ``reg_clk`` edge after it rises and after
                       ``req_ready`` rises, with a sample offered every cycle.
                       ``reg_ack`` must come 32 cycles or more after ``rst_n``
                       rises, and the count must lie within its bounds
``register_reset``     A clear cut by a register-port reset that falls from two
                       ``reg_clk`` cycles before ``reg_req`` rises to eight
                       after. The count must be 0 or unchanged, 0 where
                       ``reg_ack`` rose, and the same 100 cycles later. Then a
                       clear as the first access after the reset reads 0
=====================  ==========================================================

The new checks fail on the RTL of release 1.0 in all three runs (93 errors
in ``registers``). The patched bench, coverage and mutants run with the bars
of the base (``make eco-front``, also in CI). The carries above the second
byte and the wrap of a counter are not simulated.

The testbench of release 1.3, also in the patch in ``eco/``, adds checks to
two runs, changes one bound in a third, and has a run of its own for other
table sizes:

=====================  ==========================================================
Run                    What release 1.3 adds
=====================  ==========================================================
``core_reset``         Reads of ``ID``, of ``CONFIG`` after a write of 0x2A and
                       of ``SAMPLES`` after three samples, with ``rst_n``
                       falling 16 to 26 ns after ``reg_req`` rises, in steps of
                       1 ns and at four offsets between them. Each read must be
                       acknowledged with the value before the reset, or with the
                       reset value if ``reg_ack`` comes 32 or more cycles after
                       ``rst_n`` rises. The registers must then read their
                       reset values
``pinning``            ``STALLS`` cleared, then six one-probe samples into one
                       set, and sixteen one-line samples of one tag bank with a
                       reserve of 0, each with fills held for 400 cycles once
                       the walk waits. ``STALLS`` must be at least the cycles
                       from the last L2 request before the wait to the first
                       after it, less 16, and at most the cycles from the
                       clear's ``reg_req`` to the read's ``reg_ack``
``miss_count``         The rise of ``STALLS`` over each phase, which begins and
                       ends with the block idle, must lie between the cycles of
                       the phase less one per beat and less 1,000, and the
                       cycles of the phase, since a wait can fall in a cycle in
                       which a beat leaves. The patched RTL stays 58 to 93
                       cycles below the upper bound
``entries``            Not a sign-off run. On a copy of the RTL whose
                       ``PIN_ENTRIES`` default is N, with ``+pin_entries=N``:
                       N / 4 held misses of tag bank 0 with no reserve read
                       ``STATUS`` with N / 4 pinned and outstanding, and one
                       more waits. Groups of four lines with fills held take
                       N - R entries at reserves R of 0, 8, 20 and 40. Walks
                       whose groups need four lines of one tag bank take
                       min(N / 4, N - 40) entries at a reserve of 40, and 30
                       of them finish within a limit that the run prints.
                       With ``l2_req_ready`` held low, fills held and no
                       reserve, N + 4 one-line samples taken in turn from the
                       four tag banks, at most two in a set, read ``STATUS``
                       with N entries in use and none outstanding. Once L2
                       takes requests, exactly N are sent while the fills are
                       held, and all N + 4 samples return after them
=====================  ==========================================================

The bench declares the L2 ids 7 bits wide, for 96 entries, and takes the
table size from ``+pin_entries`` (48 by default). The port checker holds
every request and fill id below the table size, so the top id bit stays 0 on
the 6-bit id port of 48 and 64 entries. ``make fix-entries`` runs
``entries`` at 48, 64 and 96 entries on the patched RTL, and
``make fix-entries-before`` at 64 and 96 on release 1.2's RTL, where it must
fail; both are in CI, with ``make fix-front`` (bench, coverage and mutants of
the patched copy with the bars of the base). The new checks fail on the RTL
of release 1.2 (18 wrong reads in ``core_reset``, ``STALLS`` reads of 0 and 9
in ``pinning``, and 6 and 11 errors in ``entries`` at 64 and 96 entries). With
``l2_req_ready`` low, release 1.2 has 59 of 64 entries in use, because its
miss queue keeps room for 12 misses in 64 slots, and 32 of 96, the limit of
8 entries in each tag bank that the earlier checks of the run also show at
that size. At 48 entries ``entries`` passes on both releases.

The ten cases that the protocol models produced run inside ``conflicts``,
``pinning``, ``core_reset`` and ``register_reset``, as the Protocol models
chapter lists them.

Results
-------

============================  ============================  ===============================
Figure                        Value                         Run
============================  ============================  ===============================
Bench runs                    12 of 12 pass                 ``signoff --only bench,
                                                            coverage,mutants`` at bbe3987
RTL simulation, all runs      6.9 s (40 s allowed)          same
``texels_per_cycle``          16                            same
``short_texels_per_cycle``    16                            same
``single_samples_per_cycle``  1                             same
``hit_latency_cycles``        15                            same
Line coverage                 100%                          same
Branch coverage               100%                          same
Mutants, general draw         30 of 30 (85% needed)         same
Mutants, control draw         20 of 20 (70% needed)         same
Mutants with ``--seed 2``     29 of 30 and 20 of 20         ``signoff --only mutants``
                                                            with the bench of release
                                                            1.0.1
============================  ============================  ===============================

On the RTL that accepted a request at most every other cycle, the short
samples of ``rates`` ran at 8.018 texels per cycle, with 64 one-probe requests
accepted in 128 cycles.

The spaced groups of four in ``registers`` catch bit 1 of the pin table's
``last_taken`` stuck at 1 in the ``headroom[4]`` compare, which groups sent
back to back do not reach. A copy of the RTL with this fault requests 40
lines instead of 44 with a reserve of 4 when the groups are one or two idle
cycles apart. The same fault in ``headroom[2]`` or ``headroom[3]`` would
need groups of two or three lines at the reserve, which no run sends, and in
``headroom[5]`` to ``headroom[8]`` it only delays a pass until it is issued
again.

The survivor of the general draw with ``--seed 2`` is the write enable of the
lane 2 probe-queue macro stuck at 1. It writes the held record into the row at
the write pointer in every cycle without a write, and no port can show this,
because that row is always free and is written again before it is read. The
lookup stops issuing passes at 120 stored rows, and the passes already issued
take the queue to at most 124 rows, plus one row read again for the head, out
of 128. ``pinning`` fills the queue to that point, and a copy of the RTL with
this mutant passes all 12 runs.

The survivor of the control draw with ``--seed 2`` was ``pinned8`` stuck at
0 in the pin table's ``hit_usable``, so that a tag hit on a way that an
entry holds for another line counts as a hit. A lookup reads the tag row as
it stood before the tag write of a miss that has just evicted a line, and
only a lookup issued exactly two cycles after that miss depends on
``pinned8`` alone: one cycle after, ``previous_hold`` covers it, and three or
more after, it waits for the tag write or reads the new tag. ``conflicts``
now sends the evicting miss and a lookup of each old line of the set with
0, 1 and 2 idle cycles between them, in every tag bank, and checks that the
two lines are then looked up again without an L2 request and that exactly
one of the four old lines is requested again. With the fault, every bank
fails at one idle cycle, where the old line's probe returns the new line's
texels.

Four-state simulation
---------------------

``make own-xprop`` simulates the RTL in Icarus with four-state values, with
both resets applied and released, during idle cycles and one sample with two
misses. It fails if any control output (``req_ready``, ``tex_valid``,
``tex_lanes``, ``tex_last``, ``l2_req_valid``, ``l2_fill_ready``, ``reg_ack``)
is unknown at a rising edge after the reset. It passes on 0040256, and its
self-test shows it failing on a top whose ``tex_valid`` is never reset.

Scan shift simulation
---------------------

``make own-scan-shift`` simulates a netlist in Icarus with the kit's cell
models and shifts a pattern through all 16 chains at once. The netlist is the
routed one of the ECO stage unless ``SCAN_SHIFT_NETLIST`` names another.
``scan_en`` and ``test_mode`` are held high, so every clock gate is open and
the register-port flops are clocked by ``clk``. ``clk`` runs at the scan shift
rate of 100 MHz and ``reg_clk`` at 200 MHz. ``rst_n`` and ``reg_rst_n`` are
held high and every other input low. The resets cannot stop a shift, because a
scan flop with ``SE`` high ignores its functional input and the only flops
without scan are the synchronizer stages.

Each chain gets its own random pattern, 256 bits longer than the scan flop
count divided by 16. Every flop starts unknown, so a chain's output stays
unknown until the first pattern bit arrives. The measured length of a chain is
the delay in clocks after which its ``scan_out`` repeats its own pattern on
every clock to the end of the run. The SDFH flop has only a ``QN`` output, and
the stitch takes it at every stage, so a chain of odd length returns its
pattern inverted and one of even length returns it unchanged. An inverter on
the path would add one more inversion. The script also follows each chain in
the netlist from ``scan_in`` through ``SI`` and ``QN`` pins, buffers and
inverters to ``scan_out``. The length and polarity from the simulation must
equal those from the netlist, and every scan flop must be on exactly one
chain.

The check fails on a mismatch, on an unknown ``scan_out`` after its chain has
filled, on a chain count other than 16, on a missing netlist or model, on a
compile error, and after 30 minutes. It also fails when a net has the name of
an instance, which Verilog does not allow. The kit's models are prepared at
run time under ``build/``. The RVT models are copied under the LVT, SLVT and
SRAM cell names, the specify blocks are removed from the RAM models, and the
two-port register file uses ``rtl/macros/fakeregfile_128x64.sv``. Every flop
output is given 50 ps of delay, because the clock buffers have none and a
flop several clock buffers behind its predecessor would otherwise take the
predecessor's new value.

The bad input (``tests/cases/own_checks/scan_shift_crossed.v``) holds 16
chains of two flops behind a clock gate and the test clock multiplexer, in
which the second flop of chain 9 takes its ``SI`` from chain 10. The
self-test expects the failure ``scan_out[9] carries the pattern of chain 10``.

On the placed netlist of the current RTL (14,410 scan flops), the run takes
1,157 clocks and about seven minutes, and every chain passes:

=================================  ======  =========  ======
Chains                             Length  Polarity   Result
=================================  ======  =========  ======
0, 2, 4, 8, 10, 12                 900     unchanged  pass
1, 3, 5, 6, 7, 9, 11, 13, 14, 15   901     inverted   pass
=================================  ======  =========  ======

Protocol models
---------------

``make model`` runs the two Murphi models and their twelve failing variants.
It is not part of CI because it takes about three minutes and needs Rumur.
The Protocol models chapter gives their contents and results.
