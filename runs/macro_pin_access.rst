Pin access of the flat macros
=============================

The floorplan lays the eight 256-word macros flat, R90 in the north row and R270 in the south row, so that their
pin edges face the channel. A quarter turn puts the fakeram's M4 pins, drawn on its west edge, on a horizontal
edge. The router's pin access was checked on the first placed database, with the standard cells and the grid
taken out so that only the macros were judged::

    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for LB1.ram/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for CL1.ram/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for CL0.ram/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for LB0.ram/rd_out[0] (fakeram_256x128).

The same macro alone on an empty die gave every pin an access point upright and none turned:

===========================  ==================  ====================================
orientation                  pins with access    access
===========================  ==================  ====================================
R0, MX, MY, R180 (upright)   267 of 267          by a V4 via from M5
R90, R270, MXR90             none                DRT-0073 on the first pin
TA (fakeram7_64x28), R0      65 of 65            by a V4 via from M5
===========================  ==================  ====================================

Turned, the macro still had no access point with its M5 track and its M4 track both on the pin, and with a
trial copy of its LEF whose M1 to M4 obstruction stopped 0.2 um short of the pin edge. The router gives an M4
pin on a horizontal macro edge no access point, so the flat rows cannot be routed with the kit's fakeram views.

As the plan requires, the floorplan was redesigned before anything else, with every macro upright and its
pins on a vertical face (upright_floorplan.rst). There the router finds an access point for every macro pin.
The flat floorplan's timing and congestion figures in runs.csv are for comparison only.
