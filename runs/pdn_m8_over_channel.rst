M8 straps over the rows
=======================

The first power grid had M8 straps at an 8.4 um pitch over the whole core, joined to the M9 straps, with the
rails reaching M8 through via stacks. pdngen refuses it. On the real netlist (RTL commit d20ea22) and the upright
floorplan, the same core grid with the macro grid's M5 straps tied to M8 gave::

    [WARNING PDN-0178] Remaining channel (153.1440, 16.2090) - (296.7840, 100.7190) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (399.6000, 15.9390) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

pdngen takes the next layer above the rails in a grid (here M8) as the one the rails must reach, and every
stretch of rows that its repair cannot cover with that layer then reads as an unconnected channel: here each
pocket and the whole south channel.

M8 therefore belongs to the macro grid only. It runs west to east over each macro, joins the macro's M5 straps
to the M9 straps, and stays off the rows. The rails reach M9 directly, which is all the rows need.

=========================  ====================  ==========================
grid, d20ea22, upright     PDN-0178 channels     check_power_grid VDD, VSS
=========================  ====================  ==========================
M8 over the whole core     8, PDN-0179 error     not reached
M8 over the macros only    0                     all shapes connected
=========================  ====================  ==========================

With the upper macro of each column mirrored, pdngen drops no via (no PDN-0195). The V6 and V8 cut pitches are
not checked until DRC at sign-off.
