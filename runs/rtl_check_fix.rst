The rtl check's last 16 registers
=================================

The whole sign-off run ``full-06d211e-swap`` passed every check but ``rtl``, which left 16 of 14,819 registers
unproved: ``engine.cl_addr0[0]`` to ``[7]`` and ``engine.cl_addr1[7]`` unmatched, and ``engine.flag_means_addr[2]``
to ``[7]`` and ``engine.nx_stride[0]`` different from the RTL (``runs/rtl_naming.rst``). This record follows them to
their causes. Each trial below synthesized the RTL of its commit into a folder of its own, floorplanned it, and ran
``signoff run signoff/horehound.toml --only rtl`` on that database, linked as ``final.odb`` (scan was not inserted
except where stated). The trials were made in the order given, each judged before the next was written.

Cause 1: nx_stride, eight bits read as one comparison
-----------------------------------------------------

``nx_stride`` held ``stride_of(entry_index + 1)``, which is only ever 8 or 4, and was read only as
``nx_stride == 8'd8``. Synthesis kept one flop for it and dropped the bits that hold a constant. The check starts
both designs from the same random state; an RTL register with no partner in the netlist is then free, so the
comparison and the six ``flag_means_addr`` bits behind it differed.

RTL change 45f0690 (after freeze, for this failing check) registers the comparison itself as the one-bit
``nx_stride_8``. The mutant proof of the level pass (``tb/mutant_proofs.py``) names the new register.

Cause 2: names of the cl_addr_q flops
-------------------------------------

``cl_addr_q[0]`` and ``cl_addr_q[1]`` drive the engine's output ports ``cl_addr0`` and ``cl_addr1``, which are
wired straight to the SRAM address pins. Yosys kept the port names for the flops' output nets, and ORFS names each
flop after its output net, so the flops were ``engine.cl_addr0[k]``. A trial that gave every renamed array bit an
attribute of its own, so that opt_clean would prefer the array's name, named all 16 flops after the ports instead
of 9 (not committed). Commit da3bfb9 renames the 16 flops after synthesis by the rules of ``flow/flop_names.tsv``
(``scripts/flop_names.py``); a rule must match exactly its stated count of flops and no new name may exist.
``make check-names`` runs it once with the counts off by one, and it fails as it must::

    flop_names: rule on line 6 (engine\.cl_addr0\[(\d+)\]) matched 8 flops, not 9
    flop_names failed on a rule whose count is wrong, as it must

Trial ``rtl-45f0690`` (RTL 45f0690, flow da3bfb9, the placed scan database ``4_scan.odb``): the seven registers of
cause 1 passed, and nine remained, now under the array's names, which the check pairs::

    OPEN  rtl          5 of 6 items passed, 570 s
            fail registers: 9 of 14812 registers' next states differ from the RTL: engine.cl_addr_q[0][0],
                 engine.cl_addr_q[0][1], engine.cl_addr_q[0][2], engine.cl_addr_q[0][3], engine.cl_addr_q[0][4] and 4 more

So the names were not the cause of the nine: the nine flops computed something else from a random state.

Cause 3: constant bits of the row addresses
-------------------------------------------

Two trials tested whether merged flops of the engine's level constants (``lv_*``, ``nx_*``) were the cause: a
``keep`` attribute on those flops in the synthesis canonicalize step (trial ``rtl-keep-level``) kept all of them
(lv_base0 had 8 flops in place of 2), and the same nine registers failed (612 s). Keep attributes on the
``row_addr`` flops, on those and the level constants, and on every flop of the engine (three trials side by side)
left ``row_addr`` at 35 flops of 48 in each netlist, so Yosys removes a flop whose input is constant even when it
is kept; those checks were stopped unfinished.

The check's notes listed, among the RTL registers with no partner, ``engine.row_addr[1][8]`` to ``[10]``,
``[1][15]``, ``[2][7]`` to ``[9]`` and ``[2][15]``. ``row_addr[k][j]`` is ``base_of(k, j) + row * stride_of(k)``
for a 4-bit row. Under a stride of 8 or 4 its low bits are those of ``base_of``, and the top bit of levels 1 and 2
never changes: 13 of the 48 bits hold a constant, and synthesis keeps no flop for them. Read with the left element
of the inner dimension in the top bits of the check's word, as slang flattens arrays, bits 8 to 15 are
``row_addr[k][0]``, which becomes ``tile_cl_addr[0]`` and then ``cl_addr_q[0]`` (its free low bits reach every bit
of the sum), and bit 7 is the top bit of ``row_addr[k][1]``, which reaches only ``cl_addr_q[1][7]``. That gives
exactly the nine; the reading is an inference from the names, which the trial below bears out.

RTL change 532f9f5 (after freeze, for this failing check) reads the row address through ``row_addr_read``, in which
the bits that ``row_fixed`` finds equal for all 16 rows are constants. ``row_fixed`` computes them from the same
``base_of`` and ``stride_of``; a Verilator run of the function gave the 13 bits (levels 1 and 2: masks 10000111,
00000111, 10000011 and 10000011). The function is unchanged in every reachable state, and the constant bits fold
into the logic, so the netlist keeps the same 35 row-address flops.

Trial ``rtl-532f9f5`` (RTL 532f9f5, flow da3bfb9, ``2_floorplan.odb`` of the rebuild ``closure-532f9f5``)::

    FAIL  rtl          7 of 8 items passed, 439 s
            fail pending/*: nothing fails under the pending row horehound:rtl: remove the row
            note: not a full proof: 9 of 44914 compare points rest on 20000 random cycles
                 (interpolator.tag_word_q[0][0], luma.side[0].stage_q[2], luma.side[1].stage_q[2] and 6 more)

Every register, output, clock, reset and macro input is proved, except nine points that rest on the check's random
runs, as it allows for a restructured multiplier. The pending row ``horehound:rtl`` is removed.

Other checks on the changed RTL
-------------------------------

On RTL 45f0690: ``bench`` (15 runs), ``coverage`` and ``mutants`` pass (the same survivors 3, 17 and 21 and control
95), and ``equiv`` passes on the placed database. On RTL 532f9f5: ``bench`` and ``coverage`` pass, and ``make
check-names`` passes (14,320 flops with a namesake, 14,244 fan-ins within it) and fails on its two bad copies. On the
netlist of 45f0690, ``make check-names`` failed once: ``registers.staged_width[11] reads registers.request_wdata[0]``.
The width clamp masks bit 0 of the written word, and ABC shared a comparator that reads it, so the check, which
compares fan-in by structure and not by function, reported a flop whose function does not depend on that bit. It is a
weakness of the name check: it can fail on a correct netlist.

Not run
-------

The whole sign-off run of the rebuild, and the kit-update ECO on it, are recorded in ``runs/closure_rebuild.rst``
and ``runs/kit_eco.rst`` when made. The trials' synthesis used 4 or 8 threads; their netlists were not routed.
