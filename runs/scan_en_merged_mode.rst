scan_en in the merged mode
==========================

The flow times the merged mode: functional clocks with scan_en free, so that shift paths get hold repair.
scan_en fans out to every SE pin and clock gate along the 400 um strip (12,959 pins at RTL commit d20ea22), and
with the 380 ps video budget and a single core period no buffer tree reaches them all in time, so timing repair
would spend itself on that net first. The requirement is not real: scan_en switches only between shift cycles,
and sign-off holds it constant by case analysis in both of its modes.

In the merged mode scan_en therefore has a ten-cycle setup and nine-cycle hold multicycle, which is the 100 MHz
shift period. The flow still buffers the tree to every pin, without spending repair on it. No capture mode is
timed, so the scan_en transition itself is checked by no mode of sign-off.

The figures that first showed this came from a reduced stand-in netlist, which the project no longer holds,
and have been taken out. The decision was not measured again on the real netlist.
