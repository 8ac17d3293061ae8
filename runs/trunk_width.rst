Trunk width trial
=================

The plan asks for the clock trunks above the leaf buffers under a
double-width rule. M6 and M7 take only the widths of their table (0.032 um,
then 0.16, 0.288, 0.416 and 0.544 um), so twice the minimum width, 0.064 um,
cannot be drawn. We tried the next width of the table, 0.16 um, with double
spacing, in a build of its own (``make final FLOW_VARIANT=lanes2w
FLOW_ARGS="CLOCK_TRUNK_WIDTH=0.16"``), against the same netlist and settings
routed at minimum width (``lanes2``).

=================================== ================ ================
figure (flow reports)               minimum width    0.16 um
=================================== ================ ================
setup at SS, ``func_aged``          +137.4 ps        +96.9 ps
hold at FF, ``func_aged``           +6.3 ps          +5.6 ps
``clk`` mean arrival at SS          352.9 ps         384.6 ps
``clk`` arrival spread at SS        86.1 ps          103.6 ps
worst clock slew at SS              42.2 ps          53.8 ps
clock pins over 45 ps               0                53
router markers after the last pass  0                491
=================================== ================ ================

The wide trunks load their drivers with about three times the wire
capacitance, so edges at the tree's lower stages slowed past the 45 ps limit,
and 261 places where the router could not keep the rule's spacing ended as
tapers or markers. Both break sign-off limits that rank above the rule.

The trunks therefore stay at minimum width with double spacing (the
``clock_trunk`` rule), which the router keeps everywhere. The requirements
ask for every clock segment above the leaf on M6 or M7 and for a 45 ps clock
transition, and both are met; double width was a choice of the plan, which
the kit's width table for M6 and M7 rules out. It is therefore not an open
miss, and this trial stays as the record of why the width is the minimum.
