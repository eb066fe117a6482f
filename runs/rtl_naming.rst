Register array names for the rtl check
======================================

Run ``names-06d211e``: the RTL of commit 06d211e synthesized with the flow of commit 0ba38f7 into
``build/flow_names`` at 4 threads, then floorplanned, and sign-off's ``rtl``, ``equiv`` and ``structure`` checks
run on that database.

Cause
-----

Synthesis reads the RTL with ``--no-implicit-memories``, so that register arrays stay flops. slang then flattens
each unpacked array into one vector as it would the packed array of the same ranges, and the element of the left
bound takes the top bits. Sign-off's rtl check reads the RTL with memories kept and names a memory word's bit
``NAME[element][bit]``, and it pairs registers by name. ``engine.absolute_across[0][10]`` of the check was
``engine.absolute_across[58]`` in the netlist. Most of these flops went unpaired. For one-bit arrays the flat names
are those the check gives another element (``engine.col_odd[0]`` of the netlist is element 2), so they were paired
with the wrong register and their next states differed.

Fix
---

The synthesis canonicalize step now runs ``flow/synth_names.tcl`` (``SYNTH_CANONICALIZE_TCL``) right after the
RTL is read. It reads the same RTL a second time with memories kept, which gives the check's 119 arrays with their
size, first index and word width, and takes each array's declared range from slang's syntax tree for its
direction. Each array vector is split into bits, and the 6,482 bits are renamed in the design's RTLIL before any
pass derives a cell or net name from them. The rename is done on the RTLIL text because Yosys' ``rename`` command
searches the module's wires one by one and took 5 minutes for this design. The canonicalize step now takes 21 s.

Against the netlist of ``full-06d211e-noeco``, every one of the 14,320 flops kept its name or took the mapped name
of its array bit, and 5,626 of them were renamed. The names change the order in which Yosys and ABC take the design, so
the mapping differs slightly (87,554 cells and 19,657.2 um2 against 87,212 cells and 19,622.4 um2 without the
rename).

Results
-------

Before is the routed netlist of ``full-06d211e-noeco``. After is the floorplan database of ``names-06d211e``,
linked as ``final.odb`` in its folder because the check reads the final netlist from ``files.odb``.

=========================  ====================================  ====================================
rtl check item             before                                after
=========================  ====================================  ====================================
outputs                    110 of 110 proved                     110 of 110 proved
registers                  656 of 13,102 differ                  16 of 14,819 differ
clocks                     12,839 of 12,839 proved               14,546 of 14,546 proved
resets                     12,839 of 12,839 proved               14,546 of 14,546 proved
macros                     20 of 930 inputs differ               930 of 930 proved
RTL registers unpaired     1,830                                 86
time                       2,429 s                               630 s
=========================  ====================================  ====================================

The check's lines after the fix::

    OPEN  rtl          5 of 6 items passed, 630 s
            fail registers: 16 of 14819 registers' next states differ from the RTL: engine.flag_means_addr[2],
                 engine.flag_means_addr[3], engine.flag_means_addr[4], engine.flag_means_addr[5],
                 engine.flag_means_addr[6] and 11 more

The 16 are not array names. Nine flops carry the names of the engine's output ports ``cl_addr0`` and ``cl_addr1``,
which Yosys chose from the aliases of ``cl_addr_q`` (``engine.cl_addr0[0]`` to ``[7]`` and ``engine.cl_addr1[7]``),
and the check left them unmatched. The other seven (``engine.flag_means_addr[2]`` to ``[7]`` and
``engine.nx_stride[0]``) read ``nx_stride``, whose eight bits synthesis merged into one flop because ``stride_of``
gives only 15, 8 and 4. Both groups failed in the run before as well: all 16 ``cl_addr0`` and ``cl_addr1`` flops
were unmatched, and of the second group four were unmatched and five differed.

The first rtl run, on the netlist of the earlier form of the script that renamed with Yosys' ``rename`` command,
gave the same 16 registers and 930 macro inputs.

On the same database, ``equiv`` passed (14,320 of 14,320 registers and 930 of 930 macro inputs, against
``1_synth.v`` of the same run). ``structure`` failed only on the scan ports, which the floorplan database does not
yet have: eight constant ``scan_out`` outputs, eight unread ``scan_in`` inputs and no ``scan_lockup`` latch.
``equiv`` with the netlist of ``full-06d211e-noeco`` as the synthesized one pairs registers by name as well, and
failed on 1,409 of 14,320 registers and the same 20 SRAM inputs, so it shows the renaming and not the function.

Name check
----------

``make check-names`` runs ``scripts/check_register_names.py``. It reads the RTL as the check does, with state
machines recoded as synthesis recodes them, and requires a namesake for every flop of ``1_synth.v``. Every flop's
fan-in, in RTL register and port names, must lie within its namesake's, so that two flops that trade names fail.
On ``names-06d211e``::

    flops with a namesake: 14320 of 14320
    flops whose fan-in lies within the namesake's: 14244 of 14244, and 76 not compared because the namesake reads
    a register that synthesis merged
    NAMES PASS

The same check on a copy with ``engine.col_odd[0]`` and ``engine.col_odd[2]`` swapped failed, as it must::

    fan-in outside the namesake's: engine.desc_odd[0][0] reads engine.col_odd[0]
    fan-in outside the namesake's: engine.desc_odd[0][2] reads engine.col_odd[2]
    NAMES FAIL

Names used elsewhere
--------------------

No script or constraint names one of the 119 arrays. The SDC finds its reference pins by clock arrival, the scan
scripts take their registers by query, and the crossings in ``signoff/horehound.toml`` name only registers of the
bridge, the register block and the AHB slave, none of them arrays. Three records quote old flat names, which now
read differently: ``engine.stage_addr[4]`` (``signoff/pending``, hold row, and ``runs/route_06d211e.rst``) is
``engine.stage_addr[5][4]``, and ``luma.coefficient_q[28]`` (``runs/route_06d211e.rst``) is
``luma.coefficient_q[1][12]``.

Not run
-------

The renamed netlist was not placed, scanned, routed or timed, so the cell count's effect on timing is not known,
and gate-level simulation was not run on it. The rtl check ran on the floorplan database, without scan. The
whole sign-off run still has to be repeated on a routed database of the new synthesis before the pending rtl row
can be closed.

The 16 registers left (``rtl-06d211e-dpl``)
-------------------------------------------

On the closure rebuild's placed database (``6_dpl.odb`` of the rebuild at flow commit 9305f70, which repeats
``closure-06d211e-r3`` to its global route), ``signoff run signoff/horehound.toml --only rtl`` took 548 s and left
the same 16 registers as the whole run of ``full-06d211e-r3``. Its ``points.txt``::

    unmatched registers engine.cl_addr0[0]
    ...
    unmatched registers engine.cl_addr1[7]
    differs registers engine.flag_means_addr[2]
    ...
    differs registers engine.nx_stride[0]

Nine flops keep the names of the output ports ``cl_addr0`` and ``cl_addr1`` that ``cl_addr_q`` drives. ``nx_stride``
only ever holds 15, 8 or 4, so synthesis keeps one flop for the bits that are equal in every reachable state and
drops the constant ones. From random start states the RTL's bits differ, so the surviving flop and the six
``flag_means_addr`` bits that read it have no partner of the same function.

A trial configuration (not committed) listed ``engine.cl_addr_q``, ``engine.flag_means_addr`` and
``engine.nx_stride`` under ``[[retimed]]``, so that their fan-out would rest on the check's random runs. The check
then failed in 1,053 s::

    error run: nothing behind [[retimed]] changed in the random cycles (engine.cl_addr0[0], engine.cl_addr0[1],
    engine.cl_addr0[2] and 12 more); check the design's clocks and each reset's level

The engine's registers move only inside a tile update, which random inputs never start, so this route cannot
settle them. The fix left is in synthesis: keep the bits of ``nx_stride`` apart and name the ``cl_addr_q`` flops
after the array. Both change the netlist, so they wait for the next rebuild from synthesis.
