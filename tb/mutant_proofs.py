#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOPS = ("$dff", "$dffe")

# The kit clock gate is kept as a box, and every flop behind it is moved onto the gate's clock with the
# gate's enable. That is exactly the zero-delay behaviour of the latch-based gate, and it leaves one clock.
CLOCK_GATE_BOX = """(* blackbox *)
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
endmodule
"""

# INVARIANTS
# The one-hot pass flags follow the phase register, and the engine clock runs while a pass does.
PASS_FLAGS = ["in_tiles == (phase == PHASE_TILES)", "in_levels == (phase == PHASE_LEVELS)",
              "in_final == (phase == PHASE_FINAL)", "in_grid == (phase == PHASE_GRID)",
              "!(in_tiles || in_levels || in_final || in_grid) || busy_q"]

# PROOFS
# Each proof compares the original and the mutated design of one scope from a start of zeros, with every input
# free. Registers that may differ are loose, compared only under a condition named in the original design, and
# the invariants are asserted in both copies. A proof without an edit checks its invariants alone.
PROOFS = [
    {
        "name": "level_end",
        "mutant": "rtl/gain_engine.sv:143, level[1] stuck at 0 in 'level != 2'd3'",
        "top": "gain_engine",
        "files": ["rtl/clock_gate.sv", "rtl/power_law.sv", "rtl/gain_engine.sv"],
        "edit": ["rtl/gain_engine.sv", "(in_levels && levels_end && level != 2'd3)",
                 "(in_levels && levels_end && {1'b0, level[0]} != 2'd3)"],
        "loose": [["step|shared_pair|shared_word|shared_offset|far_pair|far_word|far_offset", "in_levels"],
                  ["lv_cols|lv_rows|lv_last_word|lv_last_pair|lv_stride|lv_base0|lv_base1", "in_levels"],
                  ["nx_stride|nx_base0|nx_base1|lv_build", "in_levels"]],
        "invariants": PASS_FLAGS + ["level_pipe == 3'd0 || in_levels", "!launch || in_levels"],
        "expected": "equivalent",
        "depth": 2,
    },
    {
        "name": "ta_read",
        "mutant": "rtl/sram_64x28.sv:26, '!we' stuck at 1 in 'ce && !we' (TA0 only)",
        "top": "statistics_with_ta",
        "files": ["rtl/clock_gate.sv", "rtl/models/fakeram7_64x28.v", "rtl/sram_64x28.sv", "rtl/tile_stats.sv"],
        "wrapper": "statistics_with_ta",
        "clone": ["rtl/sram_64x28.sv", "sram_64x28", "sram_64x28_ta0"],
        "edit": ["sram_64x28_ta0.sv", "read_issued <= ce && !we;", "read_issued <= ce;"],
        "loose": [["TA0\\.rdata", "add_after_read"], ["TA0\\.read_issued", "waiting"]],
        "invariants": ["statistics.state_q != 3'd1 || (statistics.ta_read_q == !statistics.served_q.first_line"
                       " && !statistics.ta_store_q)",
                       "statistics.state_q != 3'd2 || statistics.served_q.first_line || TA0.read_issued"],
        "expected": "equivalent",
        "depth": 2,
    },
    {
        "name": "single_column",
        "mutant": "desc_single[2][0] stuck at 0 (drawn where the descriptor arrays are packed)",
        "top": "gain_engine",
        "files": ["rtl/clock_gate.sv", "rtl/power_law.sv", "rtl/gain_engine.sv"],
        "invariants": PASS_FLAGS + [
                       "tile_valid == 6'd0 || in_final",
                       "sweep == SWEEP_END || sweep == SWEEP_FIRST || in_final",
                       "!final_end || sweep == SWEEP_END",
                       "!in_final || (col_one[0] == (level_cols[0] == 5'd1) && col_one[1] == (level_cols[1] == 5'd1)"
                       " && col_one[2] == (level_cols[2] == 5'd1))",
                       "!(in_final && sweep == SWEEP_TILES) || ((!col_one[0] || col_weight[0] == 5'd0)"
                       " && (!col_one[1] || col_weight[1] == 5'd0) && (!col_one[2] || col_weight[2] == 5'd0))"]
                      + ["!tile_valid[%d] || !desc_single[%d][%d] || desc_weight[%d][%d] == 5'd0" % (d, d, k, d, k)
                         for d in range(6) for k in range(3)],
        "expected": "holds",
        "depth": 6,
    },
    {
        "name": "ta_read_alone",
        "mutant": "the same edit on the TA wrapper alone, where a read after a write shows it",
        "top": "sram_64x28",
        "files": ["rtl/models/fakeram7_64x28.v", "rtl/sram_64x28.sv"],
        "edit": ["rtl/sram_64x28.sv", "read_issued <= ce && !we;", "read_issued <= ce;"],
        "expected": "different",
        "depth": 2,
    },
]

# Tile statistics with TA0 and TA1 wired as in the top, for proofs that need the sequencer around the macros.
WRAPPERS = {
    "statistics_with_ta": """module statistics_with_ta (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         luma_valid,
  input  logic         luma_tuser,
  input  logic         luma_tlast,
  input  logic [11:0]  luma_x,
  input  logic [11:0]  luma_y,
  input  logic         luma_bad,
  input  logic         luma_extra,
  input  logic [15:0]  luma_l0,
  input  logic [15:0]  luma_l1,
  input  logic [11:0]  luma_width,
  input  logic [11:0]  luma_height,
  input  logic [15:0]  luma_exposure,
  input  logic [8:0]   luma_smooth,
  input  logic [15:0]  luma_gain_min,
  input  logic [15:0]  luma_gain_max,
  input  logic [3:0]   luma_epoch,
  output logic [1:0]   lb_ce,
  output logic [1:0]   lb_we,
  output logic [7:0]   lb_addr0,
  output logic [7:0]   lb_addr1,
  output logic [127:0] lb_wdata,
  input  logic [127:0] lb_rdata0,
  input  logic [127:0] lb_rdata1,
  output logic [1:0]   ts_ce,
  output logic [7:0]   ts_addr,
  output logic [127:0] ts_wdata,
  output logic         stats_done,
  output logic [11:0]  stats_width,
  output logic [11:0]  stats_height,
  output logic [15:0]  stats_exposure,
  output logic [8:0]   stats_smooth,
  output logic [15:0]  stats_gain_min,
  output logic [15:0]  stats_gain_max,
  output logic [3:0]   stats_epoch
);

  logic        ta_ce;
  logic        ta_we;
  logic [5:0]  ta_addr;
  logic [27:0] ta_wdata0;
  logic [27:0] ta_wdata1;
  logic [27:0] ta_rdata0;
  logic [27:0] ta_rdata1;
  (* keep *) logic add_after_read;
  (* keep *) logic waiting;

  tile_stats statistics (.*);

  sram_64x28_ta0 TA0 (.clk(clk), .ce(ta_ce), .we(ta_we), .addr(ta_addr), .wdata(ta_wdata0), .rdata(ta_rdata0));
  sram_64x28 TA1 (.clk(clk), .ce(ta_ce), .we(ta_we), .addr(ta_addr), .wdata(ta_wdata1), .rdata(ta_rdata1));

  // SEQUENCER STATES READ (1), WAIT (2) AND ADD (3)
  assign add_after_read = statistics.state_q == 3'd3 && !statistics.served_q.first_line;
  assign waiting = statistics.state_q == 3'd2;

endmodule
""",
}


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


# CLOCK GATES TO ENABLES

def ungate(design):
    for module in design["modules"].values():
        cells = module.get("cells", {})
        gates = {}
        for name, cell in cells.items():
            if cell["type"] == "ICGx1_ASAP7_75t_R":
                ports = cell["connections"]
                gates[ports["GCLK"][0]] = (ports["CLK"][0], ports["ENA"][0], ports["SE"][0], name)
        if not gates:
            continue
        counter = [1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))]

        def fresh():
            counter[0] += 1
            return counter[0] - 1

        def gate_cell(kind, name, inputs):
            output = fresh()
            ports = dict(inputs)
            ports["Y"] = [output]
            parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
            if "B" in inputs:
                parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
            cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                           "port_directions": {port: ("output" if port == "Y" else "input") for port in ports},
                           "connections": ports}
            return output

        resolved = {}

        def resolve(clock):
            if clock not in gates:
                return clock, None
            if clock not in resolved:
                source, enable, test, name = gates[clock]
                base, outer = resolve(source)
                own = gate_cell("$or", "ungate_or_" + name, {"A": [enable], "B": [test]})
                if outer is not None:
                    own = gate_cell("$and", "ungate_and_" + name, {"A": [own], "B": [outer]})
                resolved[clock] = (base, own)
            return resolved[clock]

        for name, cell in list(cells.items()):
            if cell["type"] not in FLOPS or cell["connections"]["CLK"][0] not in gates:
                continue
            if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
                raise SystemExit("negative-edge flop %s behind a clock gate" % name)
            base, enable = resolve(cell["connections"]["CLK"][0])
            ports = cell["connections"]
            ports["CLK"] = [base]
            if cell["type"] == "$dffe":
                own = ports["EN"][0]
                if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                    own = gate_cell("$not", "ungate_not_" + name, {"A": [own]})
                ports["EN"] = [gate_cell("$and", "ungate_en_" + name, {"A": [own], "B": [enable]})]
            else:
                cell["type"] = "$dffe"
                cell["port_directions"]["EN"] = "input"
                ports["EN"] = [enable]
            cell["parameters"]["EN_POLARITY"] = 1
        for _, _, _, name in gates.values():
            del cells[name]
        for cell in cells.values():
            for port in ("CLK", "RD_CLK", "WR_CLK"):
                if any(b in gates for b in cell["connections"].get(port, [])):
                    raise SystemExit("a gated clock still drives %s" % port)
    design["modules"].pop("ICGx1_ASAP7_75t_R", None)
    return design


# FUNCTIONAL MODE
# scan_en is held at 0, as the sign-off configuration holds it outside shift.
def tie_low(module, port):
    if port not in module["ports"]:
        return module
    low = set(b for b in module["ports"].pop(port)["bits"] if not isinstance(b, str))
    for cell in module["cells"].values():
        cell["connections"] = {name: ["0" if b in low else b for b in bits]
                               for name, bits in cell["connections"].items()}
    for net in module["netnames"].values():
        net["bits"] = ["0" if b in low else b for b in net["bits"]]
    return module


# MITER

def build_miter(gold, gate, proof):
    loose = [(re.compile(pattern), condition) for pattern, condition in proof.get("loose", [])]
    counter = [2]

    def fresh():
        counter[0] += 1
        return counter[0] - 1

    ports = {}
    gold_map = {}
    gate_map = {}
    for name, port in gold["ports"].items():
        if port["direction"] == "input":
            bits = [fresh() for _ in port["bits"]]
            ports[name] = {"direction": "input", "bits": bits}
            gold_map.update(zip(port["bits"], bits))
            gate_map.update(zip(gate["ports"][name]["bits"], bits))

    def copy(module, prefix, mapping):
        def remap(bits):
            result = []
            for b in bits:
                if isinstance(b, str):
                    result.append(b)
                else:
                    if b not in mapping:
                        mapping[b] = fresh()
                    result.append(mapping[b])
            return result
        cells = {}
        for name, cell in module["cells"].items():
            duplicate = dict(cell)
            duplicate["connections"] = {port: remap(bits) for port, bits in cell["connections"].items()}
            cells[prefix + name] = duplicate
        nets = {}
        for name, net in module["netnames"].items():
            duplicate = dict(net)
            duplicate["bits"] = remap(net["bits"])
            nets[prefix + name] = duplicate
        return cells, nets

    gold_cells, gold_nets = copy(gold, "gold.", gold_map)
    gate_cells, gate_nets = copy(gate, "gate.", gate_map)
    cells = {**gold_cells, **gate_cells}
    nets = {**gold_nets, **gate_nets}
    checks = [0]

    def check_equal(a, b, label, enable="1"):
        checks[0] += 1
        equal = fresh()
        cells["$miter$eq$%d" % checks[0]] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "Y": [equal]}}
        cells["check_%d_%s" % (checks[0], re.sub(r"[^A-Za-z0-9_]", "_", label))] = {
            "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {"src": label},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [equal], "EN": [enable]}}

    # OUTPUTS
    for name, port in gold["ports"].items():
        if port["direction"] == "output":
            check_equal(gold_nets["gold." + name]["bits"], gate_nets["gate." + name]["bits"], "output " + name)

    # REGISTERS, PAIRED BY NAME
    def flop_bits(module_cells):
        bits = set()
        for cell in module_cells.values():
            if cell["type"] in FLOPS:
                bits.update(b for b in cell["connections"]["Q"] if not isinstance(b, str))
        return bits

    def named_bits(module_nets, prefix):
        names = {}
        for name, net in module_nets.items():
            if net.get("hide_name") or "$" in name:
                continue
            for index, b in enumerate(net["bits"]):
                if not isinstance(b, str):
                    names.setdefault(b, (name[len(prefix):], index))
        return names

    gold_flops = flop_bits(gold_cells)
    gate_flops = flop_bits(gate_cells)
    gold_names = named_bits(gold_nets, "gold.")
    gate_by_name = {key: b for b, key in named_bits(gate_nets, "gate.").items()}
    groups = {}
    free = 0
    for b in sorted(gold_flops):
        key = gold_names.get(b)
        other = gate_by_name.get(key) if key else None
        if other is None or other not in gate_flops:
            free += 1
            continue
        pair = groups.setdefault(key[0], ([], []))
        pair[0].append(b)
        pair[1].append(other)
    strict = 0
    conditional = 0
    for local, (gold_bits, gate_bits) in sorted(groups.items()):
        condition = None
        for pattern, when in loose:
            if pattern.fullmatch(local):
                condition = when
        if condition is None:
            check_equal(gold_bits, gate_bits, "state " + local)
            strict += 1
        else:
            check_equal(gold_bits, gate_bits, "state %s when %s" % (local, condition),
                        gold_nets["gold." + condition]["bits"][0])
            conditional += 1
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": ports, "cells": cells,
              "netnames": nets}
    return {"creator": "mutant_proofs.py", "modules": {"miter": module}}, (strict, conditional, free)


# ONE PROOF

def prepare(proof, side, work):
    source = work / side
    for name in proof["files"]:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    files = list(proof["files"])
    if proof.get("clone"):
        path, name, copy = proof["clone"]
        text = (ROOT / path).read_text()
        (source / (copy + ".sv")).write_text(re.sub(r"\bmodule %s\b" % name, "module " + copy, text))
        files.append(copy + ".sv")
    if side == "gate":
        path, old, new = proof["edit"]
        text = (source / path).read_text()
        if text.count(old) != 1:
            raise SystemExit("%s: the edit text is found %d times in %s" % (proof["name"], text.count(old), path))
        (source / path).write_text(text.replace(old, new))
    if proof.get("wrapper"):
        (source / "wrapper.sv").write_text(WRAPPERS[proof["wrapper"]])
        files.append("wrapper.sv")
    if proof.get("invariants"):
        path = source / files[-1]
        text = path.read_text()
        at = text.rstrip().rfind("endmodule")
        checks = "".join("  always_comb begin\n    assert (%s);\n  end\n\n" % item for item in proof["invariants"])
        path.write_text(text[:at] + checks + text[at:])
    (source / "clock_gate_box.v").write_text(CLOCK_GATE_BOX)
    files = " ".join(str(source / name) for name in files)
    script = ("read_verilog -sv -lib %s; read_slang --top %s -j 1 --single-unit --compat vcs --ignore-timing "
              "--unroll-limit 100000 %s; hierarchy -top %s; proc; flatten; memory -nomap; memory_map; "
              "chformal -lower; opt_clean; write_json %s") % (
        source / "clock_gate_box.v", proof["top"], files, proof["top"], work / (side + ".json"))
    if run(["yosys", "-q", "-p", script], work / (side + ".yosys.log"), work) != 0:
        raise SystemExit("%s: yosys failed on the %s design, see %s" % (proof["name"], side, work))
    design = ungate(json.loads((work / (side + ".json")).read_text()))
    return tie_low(design["modules"][proof["top"]], "scan_en")


def prove(proof, build):
    work = build / proof["name"]
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    gold = prepare(proof, "gold", work)
    if "edit" in proof:
        gate = prepare(proof, "gate", work)
        miter, (strict, conditional, free) = build_miter(gold, gate, proof)
        summary = "%d registers paired, %d under a condition, %d flop bits unnamed" % (strict, conditional, free)
    else:
        gold_ports = {name: port for name, port in gold["ports"].items() if port["direction"] == "input"}
        miter = {"creator": "mutant_proofs.py", "modules": {"miter": dict(gold, ports=gold_ports)}}
        summary = "%d invariants of the original design" % len(proof["invariants"])
    (work / "miter.json").write_text(json.dumps(miter))
    (work / "miter.sby").write_text(
        "[options]\nmode prove\ndepth %d\ntimeout 2400\n\n[engines]\nsmtbmc yices\n\n[script]\nread_json miter.json\n"
        "hierarchy -top miter\nasync2sync\ndffunmap\nsetundef -zero -init\n\n[files]\nmiter.json\n"
        % proof.get("depth", 2))
    run(["sby", "-f", "miter.sby"], work / "sby.log", work)
    text = (work / "sby.log").read_text()
    if "DONE (PASS" in text:
        outcome = "equivalent" if "edit" in proof else "holds"
    elif "DONE (FAIL" in text:
        outcome = "different" if "edit" in proof else "fails"
    else:
        outcome = "undecided"
    failed = re.findall(r"failed assertion (\S+)", text)
    print("%-14s %-10s %s; %s%s" % (
        proof["name"], outcome, summary, proof["mutant"],
        (" (first failure %s)" % failed[0]) if failed else ""))
    return outcome == proof["expected"]


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of surviving mutants")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    chosen = [p for p in PROOFS if not args.names or p["name"] in args.names]
    if not chosen:
        print("no proof named %s" % " ".join(args.names))
        return 1
    build = pathlib.Path(args.build).resolve()
    with concurrent.futures.ThreadPoolExecutor(len(chosen)) as pool:
        results = list(pool.map(lambda proof: prove(proof, build), chosen))
    failures = [proof["name"] for proof, passed in zip(chosen, results) if not passed]
    if failures:
        print("MUTANT PROOFS FAIL: %s" % " ".join(failures))
        return 1
    print("MUTANT PROOFS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
