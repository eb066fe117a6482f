Hand-off views
==============

``make handoff`` wrote the frozen design's views from the database and sign-off folder of run
``full-06d211e-swap`` (flow commit c70562c) into ``build/flow/handoff``. It took 10 min 9 s at 2 threads with a
peak of 1.98 GB, beside the kit-update ECO's detailed route. The views are build outputs and are not committed.
The manifest, as written (the verdict is that of the sign-off folder, whose only open check is rtl)::

    # horehound hand-off views of build/flow/final.odb
    # sign-off folder build/signoff/full, verdict FAIL
    # file                                bytes  view                              source
    horehound.gds                     152979908  layout                            build/flow/final.gds
    horehound.lef                         55011  abstract                          flow/handoff.tcl
    horehound.v                        12480463  netlist                           flow/handoff.tcl
    horehound_pg.v                     52465171  netlist with supply pins, LVS     flow/handoff.tcl
    horehound_func.sdc                   121216  constraints, mode func            flow/handoff_sdc.tcl
    horehound_shift.sdc                  127315  constraints, mode shift           flow/handoff_sdc.tcl
    horehound_slow.lib                   226412  timing model, SS                  flow/handoff_liberty.tcl
    horehound_typical.lib                226075  timing model, TT                  flow/handoff_liberty.tcl
    horehound_fast.lib                   225835  timing model, FF                  flow/handoff_liberty.tcl
    horehound_slow.spef               148324924  parasitics, SS extraction corner  build/signoff/full/parasitics/SS.spef
    horehound_typical.spef            148324924  parasitics, TT extraction corner  build/signoff/full/parasitics/TT.spef
    horehound_fast.spef               148324924  parasitics, FF extraction corner  build/signoff/full/parasitics/FF.spef
    horehound_func_setup_slow.rpt         56077  setup paths, mode func, SS        build/signoff/full/timing/func/SS/setup.rpt
    horehound_shift_setup_slow.rpt        51882  setup paths, mode shift, SS       build/signoff/full/timing/shift/SS/setup.rpt
    horehound_func_hold_fast.rpt          39647  hold paths, mode func, FF         build/signoff/full/timing/func/FF/hold.rpt
    horehound_shift_hold_fast.rpt         39572  hold paths, mode shift, FF        build/signoff/full/timing/shift/FF/hold.rpt
    horehound_VDD_ir.rpt                    628  static IR drop, VDD               build/signoff/full/ir/VDD.log
    horehound_VSS_ir.rpt                    628  static IR drop, VSS               build/signoff/full/ir/VSS.log
    horehound_signoff.json                60017  sign-off figures and verdict      build/signoff/full/report.json
    pin_order_north.txt                    7217  pin order, north neighbour        scripts/pin_order.tcl
    pin_order_south.txt                     161  pin order, south neighbour        scripts/pin_order.tcl

The three SPEF files are one extraction, since ASAP7 has one set of rules. The voltage maps of both rails and the pin
order of the west and east edges are written as well.

``make handoff-eco`` wrote the same views of the kit-update ECO (run ``kit-eco-06d211e-swap``) from its database, GDS
and sign-off folder (run ``eco-06d211e-swap``, revised extraction rules) into ``build/flow_kiteco/swap/handoff``: 26
files, 697 MB, in 8 min 25 s at 2 threads with a peak of 1.98 GB. Its manifest, shortened::

    # horehound hand-off views of build/flow_kiteco/swap/final.odb
    # sign-off folder build/signoff/eco, verdict FAIL
    horehound.gds                     152977090  layout                            build/flow_kiteco/swap/final.gds
    horehound.lef                         55011  abstract                          flow/handoff.tcl
    horehound.v                        12496422  netlist                           flow/handoff.tcl
    horehound_slow.lib                   226416  timing model, SS                  flow/handoff_liberty.tcl
    horehound_fast.lib                   225847  timing model, FF                  flow/handoff_liberty.tcl
    horehound_slow.spef               148518670  parasitics, SS extraction corner  build/signoff/eco/parasitics/SS.spef
    horehound_func_setup_slow.rpt         56121  setup paths, mode func, SS        build/signoff/eco/timing/func/SS/setup.rpt
    horehound_func_hold_fast.rpt          39046  hold paths, mode func, FF         build/signoff/eco/timing/func/FF/hold.rpt
    horehound_signoff.json                60457  sign-off figures and verdict      build/signoff/eco/report.json
    pin_order_north.txt                    7217  pin order, north neighbour        scripts/pin_order.tcl
    pin_order_south.txt                     161  pin order, south neighbour        scripts/pin_order.tcl

Rebuilt frozen design (``full-532f9f5``)
----------------------------------------

``make handoff FLOW_DIR=build/flow_r8 SIGNOFF_OUT=build/signoff/full_r8`` wrote the views of the rebuilt, signed-off
frozen design (run ``closure-532f9f5``, flow commit e451c83) into ``build/flow_r8/handoff``: 26 files, 701 MB, in
11 min 26 s at 2 threads with a peak of 1.99 GB, beside the kit-update ECO's route and a CI run. Its LEF and its four
pin-order files are byte for byte those of the earlier frozen database. The first lines of its manifest::

    # horehound hand-off views of build/flow_r8/final.odb
    # sign-off folder build/signoff/full_r8, verdict PASS
    # file                                bytes  view                              source
    horehound.gds                     153559794  layout                            build/flow_r8/final.gds
    horehound.lef                         55011  abstract                          flow/handoff.tcl
    horehound.v                        12482008  netlist                           flow/handoff.tcl
    horehound_pg.v                     52490602  netlist with supply pins, LVS     flow/handoff.tcl
    horehound_func.sdc                   128436  constraints, mode func            flow/handoff_sdc.tcl
    horehound_shift.sdc                  128075  constraints, mode shift           flow/handoff_sdc.tcl
    horehound_slow.lib                   226410  timing model, SS                  flow/handoff_liberty.tcl
    horehound_typical.lib                226070  timing model, TT                  flow/handoff_liberty.tcl
    horehound_fast.lib                   225836  timing model, FF                  flow/handoff_liberty.tcl
    horehound_slow.spef               149714591  parasitics, SS extraction corner  build/signoff/full_r8/parasitics/SS.spef
    horehound_typical.spef            149714591  parasitics, TT extraction corner  build/signoff/full_r8/parasitics/TT.spef
    horehound_fast.spef               149714591  parasitics, FF extraction corner  build/signoff/full_r8/parasitics/FF.spef
    horehound_func_setup_slow.rpt         57798  setup paths, mode func, SS        build/signoff/full_r8/timing/func/SS/setup.rpt
    horehound_shift_setup_slow.rpt        50532  setup paths, mode shift, SS       build/signoff/full_r8/timing/shift/SS/setup.rpt
    horehound_func_hold_fast.rpt          38849  hold paths, mode func, FF         build/signoff/full_r8/timing/func/FF/hold.rpt
    horehound_shift_hold_fast.rpt         38774  hold paths, mode shift, FF        build/signoff/full_r8/timing/shift/FF/hold.rpt
    horehound_VDD_ir.rpt                    628  static IR drop, VDD               build/signoff/full_r8/ir/VDD.log
    horehound_VSS_ir.rpt                    628  static IR drop, VSS               build/signoff/full_r8/ir/VSS.log
    horehound_VDD_voltage.csv          32741121  VDD voltage at every supply pin   build/signoff/full_r8/ir/VDD.voltage.csv
    horehound_VSS_voltage.csv          32741580  VSS voltage at every supply pin   build/signoff/full_r8/ir/VSS.voltage.csv
    horehound_signoff.json                58467  sign-off figures and verdict      build/signoff/full_r8/report.json

Release run (``release-a0f117d``)
---------------------------------

``make signoff`` in the release clone ran ``make handoff`` and ``make handoff-eco`` last, each in 3 min 14 s. Both
wrote 26 files (701 MB). The ECO's LEF and its four pin-order files are byte for byte the frozen design's. The
frozen design's manifest gave the verdict FAIL of the folder that it took, whose sign-off had failed on a tool error
(``runs/release.rst``). The ECO's manifest, as the first make wrote it::

    # horehound hand-off views of build/flow_kiteco/swap/final.odb
    # sign-off folder build/signoff/eco, verdict PASS
    # file                                bytes  view                              source
    horehound.gds                     153583994  layout                            build/flow_kiteco/swap/final.gds
    horehound.lef                         55011  abstract                          flow/handoff.tcl
    horehound.v                        12498121  netlist                           flow/handoff.tcl
    horehound_pg.v                     52497349  netlist with supply pins, LVS     flow/handoff.tcl
    horehound_func.sdc                   124256  constraints, mode func            flow/handoff_sdc.tcl
    horehound_shift.sdc                  125795  constraints, mode shift           flow/handoff_sdc.tcl
    horehound_slow.lib                   226413  timing model, SS                  flow/handoff_liberty.tcl
    horehound_typical.lib                226073  timing model, TT                  flow/handoff_liberty.tcl
    horehound_fast.lib                   225841  timing model, FF                  flow/handoff_liberty.tcl
    horehound_slow.spef               149827189  parasitics, SS extraction corner  build/signoff/eco/parasitics/SS.spef
    horehound_typical.spef            149827189  parasitics, TT extraction corner  build/signoff/eco/parasitics/TT.spef
    horehound_fast.spef               149827189  parasitics, FF extraction corner  build/signoff/eco/parasitics/FF.spef
    horehound_func_setup_slow.rpt         54708  setup paths, mode func, SS        build/signoff/eco/timing/func/SS/setup.rpt
    horehound_shift_setup_slow.rpt        50376  setup paths, mode shift, SS       build/signoff/eco/timing/shift/SS/setup.rpt
    horehound_func_hold_fast.rpt          39237  hold paths, mode func, FF         build/signoff/eco/timing/func/FF/hold.rpt
    horehound_shift_hold_fast.rpt         39162  hold paths, mode shift, FF        build/signoff/eco/timing/shift/FF/hold.rpt
    horehound_VDD_ir.rpt                    628  static IR drop, VDD               build/signoff/eco/ir/VDD.log
    horehound_VSS_ir.rpt                    628  static IR drop, VSS               build/signoff/eco/ir/VSS.log
    horehound_VDD_voltage.csv          32737816  VDD voltage at every supply pin   build/signoff/eco/ir/VDD.voltage.csv
    horehound_VSS_voltage.csv          32738275  VSS voltage at every supply pin   build/signoff/eco/ir/VSS.voltage.csv
    horehound_signoff.json                62374  sign-off figures and verdict      build/signoff/eco/report.json
    pin_order_north.txt                    7217  pin order, north neighbour        scripts/pin_order.tcl
    pin_order_south.txt                     161  pin order, south neighbour        scripts/pin_order.tcl
    pin_order_west.txt                     6588  pin order, west edge              scripts/pin_order.tcl
    pin_order_east.txt                     4887  pin order, east edge              scripts/pin_order.tcl

The second ``make signoff`` on the same build (``release-a0f117d-2``) wrote both again from passing sign-off folders,
in 3 min 9 s and 3 min 4 s. The frozen design's manifest, as written::

    # horehound hand-off views of build/flow/final.odb
    # sign-off folder build/signoff/full, verdict PASS
    # file                                bytes  view                              source
    horehound.gds                     153559794  layout                            build/flow/final.gds
    horehound.lef                         55011  abstract                          flow/handoff.tcl
    horehound.v                        12482008  netlist                           flow/handoff.tcl
    horehound_pg.v                     52490602  netlist with supply pins, LVS     flow/handoff.tcl
    horehound_func.sdc                   128436  constraints, mode func            flow/handoff_sdc.tcl
    horehound_shift.sdc                  128075  constraints, mode shift           flow/handoff_sdc.tcl
    horehound_slow.lib                   226410  timing model, SS                  flow/handoff_liberty.tcl
    horehound_typical.lib                226070  timing model, TT                  flow/handoff_liberty.tcl
    horehound_fast.lib                   225836  timing model, FF                  flow/handoff_liberty.tcl
    horehound_slow.spef               149714591  parasitics, SS extraction corner  build/signoff/full/parasitics/SS.spef
    horehound_typical.spef            149714591  parasitics, TT extraction corner  build/signoff/full/parasitics/TT.spef
    horehound_fast.spef               149714591  parasitics, FF extraction corner  build/signoff/full/parasitics/FF.spef
    horehound_func_setup_slow.rpt         57798  setup paths, mode func, SS        build/signoff/full/timing/func/SS/setup.rpt
    horehound_shift_setup_slow.rpt        50532  setup paths, mode shift, SS       build/signoff/full/timing/shift/SS/setup.rpt
    horehound_func_hold_fast.rpt          38849  hold paths, mode func, FF         build/signoff/full/timing/func/FF/hold.rpt
    horehound_shift_hold_fast.rpt         38774  hold paths, mode shift, FF        build/signoff/full/timing/shift/FF/hold.rpt
    horehound_VDD_ir.rpt                    628  static IR drop, VDD               build/signoff/full/ir/VDD.log
    horehound_VSS_ir.rpt                    628  static IR drop, VSS               build/signoff/full/ir/VSS.log
    horehound_VDD_voltage.csv          32741121  VDD voltage at every supply pin   build/signoff/full/ir/VDD.voltage.csv
    horehound_VSS_voltage.csv          32741580  VSS voltage at every supply pin   build/signoff/full/ir/VSS.voltage.csv
    horehound_signoff.json                60422  sign-off figures and verdict      build/signoff/full/report.json
    pin_order_north.txt                    7217  pin order, north neighbour        scripts/pin_order.tcl
    pin_order_south.txt                     161  pin order, south neighbour        scripts/pin_order.tcl
    pin_order_west.txt                     6588  pin order, west edge              scripts/pin_order.tcl
    pin_order_east.txt                     4887  pin order, east edge              scripts/pin_order.tcl
