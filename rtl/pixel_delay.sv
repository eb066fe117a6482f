// Delay line that carries each beat from the input register to the apply stage.
module pixel_delay #(
  parameter int STAGES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT FROM THE INPUT REGISTER
  input  logic        in_valid,
  input  logic [95:0] in_data,
  input  logic        in_tuser,
  input  logic        in_tlast,

  // BEAT AFTER THE LAST STAGE
  output logic        out_valid,
  output logic [95:0] out_data,
  output logic        out_tuser,
  output logic        out_tlast
);

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] entering;
  logic [97:0]       beat_in [STAGES];
  logic [97:0]       beat_out [STAGES];

  // VALID CHAIN
  assign entering = {valid_q[STAGES-2:0], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= entering;
    end
  end

  // DATA STAGES
  // The line advances every cycle and a stage loads only when a beat enters it, so no beat waits in a gap.
  assign beat_in[0] = {in_tlast, in_tuser, in_data};

  for (genvar i = 1; i < STAGES; i++) begin : link
    assign beat_in[i] = beat_out[i - 1];
  end

  for (genvar i = 0; i < STAGES; i++) begin : stage
    logic        stage_clk;
    logic [97:0] beat_q;

    clock_gate gate (
      .clk         (clk),
      .enable      (entering[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      beat_q <= beat_in[i];
    end

    assign beat_out[i] = beat_q;
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_data = beat_out[STAGES-1][95:0];
  assign out_tuser = beat_out[STAGES-1][96];
  assign out_tlast = beat_out[STAGES-1][97];

endmodule
