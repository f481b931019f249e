Integration notes
=================

The block is delivered as a hard macro for the shader cluster. Chip
integration receives the GDS, the LEF abstract, Liberty views at the slow,
fast and typical corners, the routed netlist, SPEF, the constraints of both
modes and the clock arrival report of the macro clock pins. ``make handoff``
writes them under ``build/handoff``.

Placement and pins
------------------

==========  ===================================================================
Edge        Pins
==========  ===================================================================
West        ``req_*`` from the texture address unit, which abuts the block
East        ``tex_*`` to the filter unit
North       ``l2_*`` to and from the cluster crossbar, requests toward the west
            half and fills above the data row
South       ``clk`` at the middle of the edge, ``reg_clk``, ``rst_n``,
            ``reg_rst_n``, ``reg_*``, ``test_mode``, ``scan_en``, ``scan_in``,
            ``scan_out``
==========  ===================================================================

The block routes signals on M1 to M7 and leaves M8 and M9 free for the chip
grid. Its supply pins are the M7 straps of ``VDD`` and ``VSS``. The chip's M8
straps of each net must cross them every 43.2 um, the first 21.6 um above the
bottom edge of the core, with a via stack at every crossing. The block's
IR-drop figures are computed with the supply fed at exactly these crossings
(``flow/supply_sources.py`` writes them into the sign-off configuration), so
the drop of the chip grid above them comes on top of the block's own.

Timing budgets
--------------

Every port is timed from the mean clock arrival at the block's registers. The
budgets leave this share of the core period outside the block:

=============  =================  ==========================================
Port group     Outside the block  Reason
=============  =================  ==========================================
``req_*``      400 ps             abutting neighbour
``tex_*``      450 ps             filter unit
``l2_*``       550 ps             through the cluster crossbar
``reg_*``      45% of 5.0 ns      register port on ``reg_clk``
=============  =================  ==========================================

There is no combinational path from an input to an output, so the budgets do
not chain through the block.

Timing views
------------

Each Liberty view is a timing model of the routed block that
``write_timing_model`` writes at its corner, with the parasitics extracted in
the same session and the functional constraints without their driving cells.
It gives the setup and hold time of every input against the clock pin and the
clock-to-output delay of every output as a function of its load, with the
clock's source latency at zero. The view holds the block's nominal timing. It
leaves out the OCV derates and the clock uncertainty of the block's
constraints, so the chip's own derates and uncertainty apply to it. The SRAM
macros have typical views only, so every arc through a macro is an estimate at
every corner, and the comment of each view says so. A view has a single
clock-to-output arc for each output, from the late arrival, so a hold check
at the chip on the block's outputs needs a margin for the earlier early
arrival, which the check below reports at each corner.

``make signoff`` checks the hand-off views with ``scripts/check_abstract.py``
once they are built. At each corner the block is timed on the routed database
with that corner's SPEF and the constraints of the views, without derates and
uncertainty, and every arc of the view must agree with it within 1 ps, the
clock-to-output delays at the load of the constraints. The
LEF pins must match the port table of the interface in name, direction, edge
and layer. The abstract must have obstructions on M1 to M7 and nothing on the
layers above M7 but supply pins, and its outline must be the die of the
specification.

Resets and L2
-------------

``rst_n`` and ``reg_rst_n`` may be asserted and released at any time; each is
synchronized in the block. A core reset alone may be applied in mid-traffic.
The filter unit must discard a partial sample when it sees the core reset,
because the cut sample ends without ``tex_last``. L2 must have no request of
this block in flight when both resets are asserted together, since that is the
only event that clears the block's record of outstanding requests.
