Halos of the macros
===================

The first floorplan cut the rows 2 um short of the pin faces of the flat macros only, and kept cells off the pin
face of the upright TA macros with a hard placement blockage added after the taps. Detailed placement then failed
its row check (DPL-0004, DPL-0033), because the tap and end cells at the end of each short row beside a TA macro
sat inside the blockage, which the tapcell command had not seen.

The rows are now cut by tapcell itself, MACRO_HALO (2 um) short of every west and east face, which are the pin
faces of the upright macros, and MACRO_ROW_GAP (1 um) short of every north and south face. No halo needs a
blockage. The only blockages left cover the slots of less than one M5 pitch inside the back-to-back pairs and
the double column, which hold no row, and floorplan.tcl fails if a tap or end cell ever lies in one.

That failure was seen on a reduced stand-in netlist, which the project no longer holds, and its figures have
been taken out. On the real netlist the upright floorplan places every tap and end cell in rows, and
check_placement is clean after timing repair.
