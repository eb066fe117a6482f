#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOPS = ("$dff", "$dffe")
CASE_JOBS = 3                                # cases of one proof run at once, unless --jobs is given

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

# The ghost holds, for the loaded tile size, the divisor of each part and the registers before each of its
# steps, and the divider follows it through that part. One proof covers one part, because the solver takes far
# longer over all three at once. Part 3, which only the mutant reaches, stores nothing.
def divider_ghost(part):
    return (["!loaded || (ghost[%d].step[1].remainder == 12'd0 && ghost[%d].step[1].quotient == "
             "{1'b1, 12'd0, ghost[%d].divisor[12:1]})" % (part, part, part)]
            + ["!loaded || {ghost[%d].step[%d].remainder, ghost[%d].step[%d].quotient} == divide_step("
               "ghost[%d].step[%d].remainder, ghost[%d].step[%d].quotient, ghost[%d].divisor)"
               % (part, step + 1, part, step + 1, part, step, part, step, part) for step in range(1, 26)])


def divider_invariants(part):
    select = "statistics.divide_part_q == 2'd%d" % part
    register = ["reciprocal_column_q", "reciprocal_row_q", "reciprocal_corner_q"][part]
    return ["statistics.divide_step_q <= 5'd25",
            "!statistics.divide_request_q || !statistics.divide_busy_q",
            "loaded || (!statistics.divide_busy_q && statistics.divide_part_q == 2'd0 && !completed)",
            "statistics.divide_part_q != 2'd3 || completed",
            "!loaded || ghost[%d].divisor == ghost_count[%d]" % (part, part),
            "!(statistics.divide_busy_q && statistics.divide_step_q != 5'd0 && %s) || "
            "(statistics.divisor_q == ghost[%d].divisor "
            "&& {statistics.remainder_q, statistics.quotient_q} == ghost_state[%d][statistics.divide_step_q])"
            % (select, part, part),
            "!(completed || statistics.divide_part_q > 2'd%d) || statistics.%s == ghost[%d].step[26].quotient[23:0]"
            % (part, register, part)]


# Each case of the corner proof holds both copies' step counters to 0, N and N + 1. Every step of either copy
# holds, counts up by one or returns to 0, and the copies differ only while the original rests at 0, so the
# cases cover every transition. The proof runs to depth 1, which keeps each induction window to two states,
# one transition. The ghost of the corner is proved on its own and assumed in the cases.
DIVIDER_CASE = ("statistics.divide_step_q == 5'd0 || statistics.divide_step_q == proof_case "
                "|| statistics.divide_step_q == proof_case + 5'd1")


# Proofs of the divider make protect_any a free input and compare no output. The rest of tile_stats reads the
# divider only through the three reciprocal registers, so equal reciprocals leave every output equal.
DIVIDER_MUTANT = "rtl/tile_stats.sv:751, divide_busy_q set instead of cleared after the corner reciprocal"
DIVIDER_EDIT = ["rtl/tile_stats.sv", "(divide_part_q == 2'd2)) begin\n        divide_busy_q <= 1'b0;",
                "(divide_part_q == 2'd2)) begin\n        divide_busy_q <= 1'b1;"]
DIVIDER_GHOST = "ghost\\[\\d\\]\\.(divisor|step\\[\\d+\\]\\.(remainder|quotient))|loaded"
DIVIDER_LOOSE = [["statistics\\.(divide_busy_q|divide_part_q|divide_step_q)", "divide_first"],
                 ["statistics\\.(divisor_q|remainder_q|quotient_q)", "divide_tracked"]]

# PROOFS
# Each proof compares the original and the mutated design of one scope from a start of zeros, with every input
# free. Registers that may differ are loose, compared only under a condition named in the original design, and
# the invariants are asserted in both copies. A proof without an edit checks its invariants alone.
PROOFS = [
    {
        "name": "level_end",
        "mutant": "rtl/gain_engine.sv:159, level[1] stuck at 0 in 'level != 2'd3'",
        "top": "gain_engine",
        "files": ["rtl/clock_gate.sv", "rtl/power_law.sv", "rtl/gain_engine.sv"],
        "edit": ["rtl/gain_engine.sv", "(in_levels && levels_end && level != 2'd3)",
                 "(in_levels && levels_end && {1'b0, level[0]} != 2'd3)"],
        "loose": [["step|shared_pair|shared_word|shared_offset|far_pair|far_word|far_offset", "in_levels"],
                  ["lv_cols|lv_rows|lv_last_word|lv_last_pair|lv_stride|lv_base0|lv_base1", "in_levels"],
                  ["nx_stride_8|nx_base0|nx_base1|lv_build", "in_levels"]],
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
        "name": "divider_column",
        "mutant": DIVIDER_MUTANT + ", column reciprocal",
        "top": "statistics_divider",
        "files": ["rtl/clock_gate.sv", "rtl/tile_stats.sv"],
        "wrapper": "statistics_divider",
        "edit": DIVIDER_EDIT,
        "free": ["statistics.protect_any"],
        "shared": DIVIDER_GHOST,
        "loose": DIVIDER_LOOSE,
        "invariants": divider_invariants(0) + divider_ghost(0),
        "expected": "equivalent",
        "depth": 2,
    },
    {
        "name": "divider_row",
        "mutant": DIVIDER_MUTANT + ", row reciprocal",
        "top": "statistics_divider",
        "files": ["rtl/clock_gate.sv", "rtl/tile_stats.sv"],
        "wrapper": "statistics_divider",
        "edit": DIVIDER_EDIT,
        "free": ["statistics.protect_any"],
        "shared": DIVIDER_GHOST,
        "loose": DIVIDER_LOOSE,
        "invariants": divider_invariants(1) + divider_ghost(1),
        "expected": "equivalent",
        "depth": 2,
    },
    {
        "name": "divider_corner",
        "mutant": DIVIDER_MUTANT + ", corner reciprocal",
        "top": "statistics_divider",
        "files": ["rtl/clock_gate.sv", "rtl/tile_stats.sv"],
        "wrapper": "statistics_divider",
        "edit": DIVIDER_EDIT,
        "free": ["statistics.protect_any"],
        "shared": DIVIDER_GHOST,
        "loose": DIVIDER_LOOSE,
        "invariants": divider_invariants(2),
        "assumptions": divider_ghost(2) + [DIVIDER_CASE],
        "cases": 26,
        "expected": "equivalent",
        "depth": 1,
    },
    {
        "name": "divider_ghost",
        "mutant": "the ghost of the corner reciprocal, which divider_corner assumes",
        "top": "statistics_divider",
        "files": ["rtl/clock_gate.sv", "rtl/tile_stats.sv"],
        "wrapper": "statistics_divider",
        "free": ["statistics.protect_any"],
        "invariants": divider_ghost(2),
        "expected": "holds",
        "depth": 2,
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
    {
        "name": "divider_early_stop",
        "mutant": "rtl/tile_stats.sv:750, the divider stopped after the column reciprocal, which must differ",
        "top": "statistics_divider",
        "files": ["rtl/clock_gate.sv", "rtl/tile_stats.sv"],
        "wrapper": "statistics_divider",
        "edit": ["rtl/tile_stats.sv", "(divide_part_q == 2'd2)) begin\n        divide_busy_q <= 1'b0;",
                 "(divide_part_q == 2'd0)) begin\n        divide_busy_q <= 1'b0;"],
        "free": ["statistics.protect_any"],
        "shared": DIVIDER_GHOST,
        "loose": DIVIDER_LOOSE,
        "invariants": divider_invariants(0) + divider_ghost(0),
        "expected": "different",
        "depth": 30,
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

    # Tile statistics with a ghost of the divider, for the proofs of the reciprocals.
    "statistics_divider": """module statistics_divider (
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
  output logic         ta_ce,
  output logic         ta_we,
  output logic [5:0]   ta_addr,
  output logic [27:0]  ta_wdata0,
  output logic [27:0]  ta_wdata1,
  input  logic [27:0]  ta_rdata0,
  input  logic [27:0]  ta_rdata1,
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
  output logic [3:0]   stats_epoch,
  input  logic [4:0]   proof_case
);

  logic        completed;
  logic        loaded;
  logic [6:0]  next_width;
  logic [6:0]  next_height;
  logic [12:0] next_count [3];
  logic [12:0] ghost_count [3];
  logic [36:0] ghost_state [3][27];
  (* keep *) logic divide_first;
  (* keep *) logic divide_tracked;

  tile_stats statistics (.*);

  function automatic logic [36:0] divide_step(input logic [11:0] remainder, input logic [24:0] quotient,
                                              input logic [12:0] divisor);
    logic [12:0] trial;
    trial = {remainder, quotient[24]};
    if (trial >= divisor) begin
      return {12'(trial - divisor), quotient[23:0], 1'b1};
    end
    return {trial[11:0], quotient[23:0], 1'b0};
  endfunction

  // COUNTS OF THE LOADED AND OF THE NEXT TILE SIZE
  assign ghost_count[0] = {statistics.tile_width_q, 6'd0};
  assign ghost_count[1] = {statistics.tile_height_q, 6'd0};
  assign ghost_count[2] = statistics.tile_width_q * statistics.tile_height_q;
  assign next_width = (luma_width[5:0] == 6'd0) ? 7'd64 : {1'b0, luma_width[5:0]};
  assign next_height = (luma_height[5:0] == 6'd0) ? 7'd64 : {1'b0, luma_height[5:0]};
  assign next_count[0] = {next_width, 6'd0};
  assign next_count[1] = {next_height, 6'd0};
  assign next_count[2] = next_width * next_height;

  // GHOST DIVISION
  // Step s holds the registers before step s of the part, and step 26 the stored result. The ghost loads with
  // the tile size and never runs, so each proof step relates one divider step to one ghost entry, and the
  // count's product is formed only at the load.
  for (genvar part = 0; part < 3; part++) begin : ghost
    logic [11:0] start_remainder [27];
    logic [24:0] start_quotient [27];
    logic [12:0] divisor;

    assign ghost_state[part][0] = 37'd0;

    always_comb begin
      start_remainder[0] = 12'd0;
      start_quotient[0] = 25'd0;
      start_remainder[1] = 12'd0;
      start_quotient[1] = {1'b1, 12'd0, next_count[part][12:1]};
      for (int s = 1; s < 26; s++) begin
        {start_remainder[s+1], start_quotient[s+1]} = divide_step(start_remainder[s], start_quotient[s],
                                                                  next_count[part]);
      end
    end

    always_ff @(posedge clk) begin
      if (statistics.divide_start) begin
        divisor <= next_count[part];
      end
    end

    for (genvar s = 1; s < 27; s++) begin : step
      logic [11:0] remainder;
      logic [24:0] quotient;

      always_ff @(posedge clk) begin
        if (statistics.divide_start) begin
          remainder <= start_remainder[s];
          quotient <= start_quotient[s];
        end
      end

      assign ghost_state[part][s] = {remainder, quotient};
    end
  end

  // FIRST PASS SINCE THE LAST START
  // The corner store ends the first pass, and only a new start, which loads a new tile size, begins another.
  always_ff @(posedge clk) begin
    if (statistics.divide_start) begin
      loaded <= 1'b1;
      completed <= 1'b0;
    end else if (statistics.divide_store && statistics.divide_part_q == 2'd2) begin
      completed <= 1'b1;
    end
  end

  assign divide_first = !completed;
  assign divide_tracked = !completed && statistics.divide_busy_q && statistics.divide_step_q != 5'd0;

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


def tie_value(module, port, value):
    bits = module["ports"].pop(port)["bits"]
    constant = dict((b, str((value >> index) & 1)) for index, b in enumerate(bits))
    for cell in module["cells"].values():
        cell["connections"] = {name: [constant.get(b, b) for b in connections]
                               for name, connections in cell["connections"].items()}
    for net in module["netnames"].values():
        net["bits"] = [constant.get(b, b) for b in net["bits"]]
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

    def copy(module, prefix, mapping, dropped=()):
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
            if name in dropped:
                continue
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

    # SHARED GHOST REGISTERS
    # Registers of the proof wrapper that only invariants read are kept once, in the original's copy, and the
    # mutated copy's invariants read them there. This halves the ghost without weakening any check.
    dropped = set()
    if proof.get("shared"):
        shared = re.compile(proof["shared"])

        def wire_names(module):
            names = {}
            for name, net in module["netnames"].items():
                if not net.get("hide_name") and "$" not in name:
                    for index, b in enumerate(net["bits"]):
                        if not isinstance(b, str):
                            names.setdefault(b, (name, index))
            return names

        gold_bits = {key: b for b, key in wire_names(gold).items()}
        gate_keys = wire_names(gate)
        for name, cell in gate["cells"].items():
            if cell["type"] not in FLOPS:
                continue
            keys = [gate_keys.get(b) for b in cell["connections"]["Q"]]
            if all(key and shared.fullmatch(key[0]) and key in gold_bits for key in keys):
                for b, key in zip(cell["connections"]["Q"], keys):
                    gate_map[b] = gold_map[gold_bits[key]]
                dropped.add(name)
    gate_cells, gate_nets = copy(gate, "gate.", gate_map, dropped)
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
        if other == b:
            continue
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
    if proof.get("invariants") or proof.get("assumptions"):
        path = source / files[-1]
        text = path.read_text()
        at = text.rstrip().rfind("endmodule")
        checks = "".join("  always_comb begin\n    assert (%s);\n  end\n\n" % item
                         for item in proof.get("invariants", []))
        checks += "".join("  always_comb begin\n    assume (%s);\n  end\n\n" % item
                          for item in proof.get("assumptions", []))
        path.write_text(text[:at] + checks + text[at:])
    (source / "clock_gate_box.v").write_text(CLOCK_GATE_BOX)
    files = " ".join(str(source / name) for name in files)
    scope = ""
    if "free" in proof:
        scope = "expose -input %s; delete -output; " % " ".join("w:" + name for name in proof["free"])
    script = ("read_verilog -sv -lib %s; read_slang --top %s -j 1 --single-unit --compat vcs --ignore-timing "
              "--unroll-limit 100000 %s; hierarchy -top %s; proc; flatten; memory -nomap; memory_map; "
              "chformal -lower; %sopt_clean; write_json %s") % (
        source / "clock_gate_box.v", proof["top"], files, proof["top"], scope, work / (side + ".json"))
    if run(["yosys", "-q", "-p", script], work / (side + ".yosys.log"), work) != 0:
        raise SystemExit("%s: yosys failed on the %s design, see %s" % (proof["name"], side, work))
    design = ungate(json.loads((work / (side + ".json")).read_text()))
    return tie_low(design["modules"][proof["top"]], "scan_en")


def prove(proof, build, jobs):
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
    # CASES
    # A proof with cases runs once for each value of the wrapper's proof_case input, which its assumptions
    # read, and passes only when every case passes. The cases share the proof's time budget and run side by side.
    cases = proof.get("cases", 0)
    deadline = time.monotonic() + proof.get("budget", 2400)

    def run_case(case):
        folder = work / ("case_%d" % case) if cases else work
        folder.mkdir(exist_ok=True)
        module = miter["modules"]["miter"]
        if cases:
            module = tie_value(json.loads(json.dumps(module)), "proof_case", case)
        (folder / "miter.json").write_text(json.dumps({"creator": miter["creator"], "modules": {"miter": module}}))
        (folder / "miter.sby").write_text(
            "[options]\nmode prove\ndepth %d\ntimeout %d\n\n[engines]\nsmtbmc yices\n\n[script]\n"
            "read_json miter.json\nhierarchy -top miter\nasync2sync\ndffunmap\nsetundef -zero -init\n\n"
            "[files]\nmiter.json\n" % (proof.get("depth", 2), max(1, int(deadline - time.monotonic()))))
        run(["sby", "-f", "miter.sby"], folder / "sby.log", folder)
        return (folder / "sby.log").read_text()

    with concurrent.futures.ThreadPoolExecutor(jobs if cases else 1) as pool:
        texts = list(pool.map(run_case, range(cases or 1)))
    passed = sum("DONE (PASS" in text for text in texts)
    if passed == len(texts):
        outcome = "equivalent" if "edit" in proof else "holds"
    elif any("DONE (FAIL" in text for text in texts):
        outcome = "different" if "edit" in proof else "fails"
        texts = [text for text in texts if "DONE (FAIL" in text]
    else:
        outcome = "undecided"
    if cases:
        summary += ", %d of %d cases" % (passed, cases)
    failed = re.findall(r"failed assertion (\S+)", texts[-1])
    print("%-14s %-10s %s; %s%s" % (
        proof["name"], outcome, summary, proof["mutant"],
        (" (first failure %s)" % failed[0]) if failed else ""))
    return outcome == proof["expected"]


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of surviving mutants")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--jobs", type=int, default=0,
                        help="proofs, and cases of one proof, run at once (default: all proofs, %d cases)" % CASE_JOBS)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    chosen = [p for p in PROOFS if not args.names or p["name"] in args.names]
    if not chosen:
        print("no proof named %s" % " ".join(args.names))
        return 1
    build = pathlib.Path(args.build).resolve()
    with concurrent.futures.ThreadPoolExecutor(args.jobs or len(chosen)) as pool:
        results = list(pool.map(lambda proof: prove(proof, build, args.jobs or CASE_JOBS), chosen))
    failures = [proof["name"] for proof, passed in zip(chosen, results) if not passed]
    if failures:
        print("MUTANT PROOFS FAIL: %s" % " ".join(failures))
        return 1
    print("MUTANT PROOFS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
