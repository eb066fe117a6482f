// Multiplies the six components of a beat by their pixel gains, with rounding and clamp to 12 bits.
module gain_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT AND GAINS AT THE END OF THE DELAY LINE
  input  logic        in_valid,
  input  logic [95:0] in_data,
  input  logic        in_tuser,
  input  logic        in_tlast,
  input  logic [15:0] gain0,                 // pixel 0, U4.12
  input  logic [15:0] gain1,                 // pixel 1, U4.12

  // VIDEO OUTPUT
  output logic        m_axis_tvalid,
  output logic [71:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int COMPONENTS = 6;

  // VALID CHAIN
  // Stages 9 to 12 of the pixel path: partial products, product, round and clamp, output register.
  logic [3:0] valid_q;
  logic [3:0] entering;

  assign entering = {valid_q[2:0], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= entering;
    end
  end

  // STAGE CLOCKS
  logic [3:0] stage_clk;

  for (genvar s = 0; s < 4; s++) begin : gate
    clock_gate stage_gate (
      .clk         (clk),
      .enable      (entering[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // FLAGS
  logic [1:0] product_flags_q;
  logic [1:0] sum_flags_q;
  logic [1:0] clamp_flags_q;
  logic [1:0] out_flags_q;

  always_ff @(posedge stage_clk[0]) begin
    product_flags_q <= {in_tlast, in_tuser};
  end

  always_ff @(posedge stage_clk[1]) begin
    sum_flags_q <= product_flags_q;
  end

  always_ff @(posedge stage_clk[2]) begin
    clamp_flags_q <= sum_flags_q;
  end

  always_ff @(posedge stage_clk[3]) begin
    out_flags_q <= clamp_flags_q;
  end

  // COMPONENTS
  // The gain is split into two bytes so that each stage holds at most a 16 x 8 product or a two-input sum.
  for (genvar j = 0; j < COMPONENTS; j++) begin : component
    logic [15:0] sample;
    logic [15:0] gain;
    logic [23:0] low_product_q;
    logic [23:0] high_product_q;
    logic [31:0] product;
    logic [16:0] product_q;
    logic [15:0] rounded;
    logic [11:0] clamped_q;
    logic [11:0] out_q;

    assign sample = in_data[16*j +: 16];
    assign gain = (j < 3) ? gain0 : gain1;

    // Partial products
    always_ff @(posedge stage_clk[0]) begin
      low_product_q <= sample * gain[7:0];
      high_product_q <= sample * gain[15:8];
    end

    // Product bits 31 to 15
    assign product = {8'd0, low_product_q} + {high_product_q, 8'd0};

    always_ff @(posedge stage_clk[1]) begin
      product_q <= product[31:15];
    end

    // Round and clamp
    assign rounded = product_q[16:1] + {15'd0, product_q[0]};

    always_ff @(posedge stage_clk[2]) begin
      clamped_q <= (rounded[15:12] != 4'd0) ? 12'd4095 : rounded[11:0];
    end

    // Output register
    always_ff @(posedge stage_clk[3]) begin
      out_q <= clamped_q;
    end

    assign m_axis_tdata[12*j +: 12] = out_q;
  end

  assign m_axis_tvalid = valid_q[3];
  // The flags have no reset, so they are masked while no beat is on the output.
  assign m_axis_tuser = out_flags_q[0] & valid_q[3];
  assign m_axis_tlast = out_flags_q[1] & valid_q[3];

endmodule
