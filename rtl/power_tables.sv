// Staged and active copies of the mantissa and exponent tables of the power law.
module power_tables #(
  parameter int TABLE_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STAGED COPY, REGISTER SIDE
  input  logic        write_enable,
  input  logic        write_exponent,        // 1 selects ETAB, 0 MTAB
  input  logic [6:0]  write_index,
  input  logic [15:0] write_data,
  input  logic        read_exponent,
  input  logic [6:0]  read_index,
  output logic [15:0] read_data,             // two cycles after read_index

  // COPY TO ACTIVE AT A FRAME START
  input  logic        commit,

  // ACTIVE COPY, ENGINE SIDE
  input  logic [6:0]  mtab_index,
  input  logic [4:0]  etab_index,
  output logic [15:0] mtab_value,            // two cycles after the index
  output logic [15:0] etab_value
);

  localparam logic [15:0] UNITY = 16'h1000;

  logic [15:0] staged_mantissa [TABLE_DEPTH];
  logic [15:0] staged_exponent [32];
  logic [15:0] active_mantissa [TABLE_DEPTH];
  logic [15:0] active_exponent [32];
  logic [15:0] staged_data;

  // STAGED COPY
  // Each entry has its own clock gate, opened by a write to it, so the entries need no load multiplexer.
  assign staged_data = rst_n ? write_data : UNITY;

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_staged_mantissa
    logic entry_clk;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_enable && !write_exponent && write_index == 7'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= staged_data;
    end

    assign staged_mantissa[i] = entry;
  end

  for (genvar j = 0; j < 32; j++) begin : g_staged_exponent
    logic entry_clk;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_enable && write_exponent && write_index == 7'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= staged_data;
    end

    assign staged_exponent[j] = entry;
  end

  // ACTIVE COPY
  // The copy also runs during reset, so the active entries take the staged reset value one edge after
  // the staged entries do. The synchronized core reset always spans at least two clock edges.
  logic active_clk;

  clock_gate active_gate (
    .clk         (clk),
    .enable      (!rst_n || commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      active_mantissa[i] <= staged_mantissa[i];
    end
    for (int j = 0; j < 32; j++) begin
      active_exponent[j] <= staged_exponent[j];
    end
  end

  // ENGINE READ PORT
  logic [6:0] mtab_address;
  logic [4:0] etab_address;

  always_ff @(posedge clk) begin
    mtab_address <= mtab_index;
    etab_address <= etab_index;
    mtab_value <= active_mantissa[mtab_address];
    etab_value <= active_exponent[etab_address];
  end

  // REGISTER READ PORT
  logic       read_exponent_held;
  logic [6:0] read_address;

  always_ff @(posedge clk) begin
    read_exponent_held <= read_exponent;
    read_address <= read_index;
    read_data <= read_exponent_held ? staged_exponent[read_address[4:0]] : staged_mantissa[read_address];
  end

endmodule
