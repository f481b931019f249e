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
writes the request and beat vectors in ``tests/cases`` from it. The model's
own tests (``make model-test``, 17 tests) check the data bank function on
every 4 x 2 and 2 x 4 window of aligned quads, and check on a grid of 1/16
texel in slope, step and start position that every group of a walk within 14
degrees of an axis with steps of at most one texel fits such a window and
touches at most four lines in distinct tag banks. Two of the tests show that
the checks fail on the earlier bank function and on steeper walks.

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
                       throughput condition, after a warm-up; prints
                       ``texels_per_cycle`` and the window used for power
``latency``            Isolated all-hit samples; prints ``hit_latency_cycles``
``cases``              The vectors of ``tests/cases`` from the reference model
``misses``             Misses with out-of-order fills
``backpressure``       Random ``tex_ready``, ``l2_req_ready`` and fill timing
``core_reset``         Core reset in mid-traffic with misses outstanding, old
                       fills after the sweep, a fill taken on the last edge
                       before the reset, a request held on ``l2_req`` through
                       the reset, the reset timing of the ready outputs, and an
                       access in the first cycle after the reset
``register_reset``     Register-port reset alone in mid-traffic and in
                       mid-access, then a core reset within one L2 latency
``registers``          Every register, reset values, unused addresses, the
                       counters over a cold and an all-hit pass, the prefetch
                       reserve, and the register port clocked by ``clk`` with
                       ``test_mode`` high
``conflicts``          Two textures 8 KB apart at one footprint, a vertical walk
                       with step 4 in a texture 128 texels wide, three textures
                       64 KB apart, back-to-back misses in one set
``pinning``            A long ``tex_ready`` stall with a conflicting miss in the
                       same set, and a lookup waiting on a full set
``rates``              Rates for steps between one and two texels and for 45
                       degree walks (information lines), and the
                       within-condition rate, which must be 16
=====================  ==========================================================

The ten cases that the protocol models produced run inside ``conflicts``,
``pinning``, ``core_reset`` and ``register_reset``, as
``doc/protocol_model.rst`` lists them.

Results
-------

===========================  ============================  ===============================
Figure                       Value                         Run
===========================  ============================  ===============================
Bench runs                   11 of 11 pass                 ``signoff --only lock,design,
                                                           bench,coverage,mutants`` on
                                                           commit 3d2a4e9
``texels_per_cycle``         16                            same
``hit_latency_cycles``       15                            same
Line coverage                100%                          same
Branch coverage              99.7%                         same
Mutants, general draw        29 of 30 (85% needed)         same
Mutants, control draw        19 of 20 (70% needed)         same
Mutants with ``--seed 2``    28 of 30 and 20 of 20         on 7d375c7, before the last
                                                           two bench additions
===========================  ============================  ===============================

The branch left uncovered is the fill buffer still full after two cycles of
waiting. The survivors of the default draw are carries between the bytes of the miss
counter, which a short run never reaches. The two survivors with ``--seed 2``
are a carry compare in the stall counter and the probe-queue write enable
stuck at 1, which shows only once the queue is full.

Four-state simulation
---------------------

``make own-xprop`` simulates the RTL in Icarus with four-state values, with
both resets applied and released, during idle cycles and one sample with two
misses. It fails if any control output (``req_ready``, ``tex_valid``,
``tex_lanes``, ``tex_last``, ``l2_req_valid``, ``l2_fill_ready``, ``reg_ack``)
is unknown at a rising edge after the reset. It passes on fa34977, and its
self-test shows it failing on a top whose ``tex_valid`` is never reset.

Protocol models
---------------

``make model`` runs the two Murphi models and their twelve failing variants.
It is not part of CI because it takes about three minutes and needs Rumur.
``doc/protocol_model.rst`` gives their contents and results.
