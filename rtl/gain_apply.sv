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
  input  logic [15:0] gain [6],              // one copy per component, U4.12

  // VIDEO OUTPUT
  output logic        m_axis_tvalid,
  output logic [71:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int COMPONENTS = 6;

  // VALID CHAIN
  // Stages 10 to 12 of the pixel path: carry-save product, half sums, then round and clamp into the output
  // register.
  logic [2:0] valid_q;
  logic [2:0] entering;

  assign entering = {valid_q[1:0], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= entering;
    end
  end

  // STAGE CLOCKS
  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : gate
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
  logic [1:0] out_flags_q;

  always_ff @(posedge stage_clk[0]) begin
    product_flags_q <= {in_tlast, in_tuser};
  end

  always_ff @(posedge stage_clk[1]) begin
    sum_flags_q <= product_flags_q;
  end

  always_ff @(posedge stage_clk[2]) begin
    out_flags_q <= sum_flags_q;
  end

  // CARRY-SAVE LEVELS
  // Each level replaces every three rows by a sum and a carry row. Sixteen rows take six levels.
  localparam int LEVELS = 6;

  function automatic int rows_after(input int levels);
    int count;
    count = 16;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // COMPONENTS
  // The product leaves stage 10 in carry-save form and the carry chain is cut at bit 16, so that no stage
  // holds a carry chain longer than 16 bits. The rounding constant 2^15 enters the low half, whose carry
  // can be 2.
  for (genvar j = 0; j < COMPONENTS; j++) begin : component
    logic [15:0] sample;
    logic [31:0] sum_q;
    logic [31:0] carry_q;
    logic [17:0] low_half;
    logic [16:0] high_half;
    logic [1:0]  low_carry_q;
    logic [15:0] high_half_q;
    logic [15:0] rounded;
    logic [11:0] out_q;

    assign sample = in_data[16*j +: 16];

    // Partial products
    for (genvar l = 0; l <= LEVELS; l++) begin : level
      localparam int COUNT = rows_after(l);
      logic [31:0] rows [COUNT];

      if (l == 0) begin : partial
        for (genvar i = 0; i < 16; i++) begin : row
          assign rows[i] = {16'd0, sample & {16{gain[j][i]}}} << i;
        end
      end else begin : reduce
        localparam int ABOVE = rows_after(l - 1);
        localparam int ABOVE_GROUPS = ABOVE / 3;

        for (genvar g = 0; g < ABOVE_GROUPS; g++) begin : adder
          logic [31:0] a;
          logic [31:0] b;
          logic [31:0] c;

          assign a = level[l-1].rows[3*g];
          assign b = level[l-1].rows[3*g+1];
          assign c = level[l-1].rows[3*g+2];
          assign rows[2*g] = a ^ b ^ c;
          assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * ABOVE_GROUPS; r < ABOVE; r++) begin : pass
          assign rows[r - ABOVE_GROUPS] = level[l-1].rows[r];
        end
      end
    end

    always_ff @(posedge stage_clk[0]) begin
      sum_q <= level[LEVELS].rows[0];
      carry_q <= level[LEVELS].rows[1];
    end

    // Half sums
    assign low_half = {2'd0, sum_q[15:0]} + {2'd0, carry_q[15:0]} + 18'h08000;
    assign high_half = {1'b0, sum_q[31:16]} + {1'b0, carry_q[31:16]};

    always_ff @(posedge stage_clk[1]) begin
      low_carry_q <= low_half[17:16];
      high_half_q <= high_half[15:0];
    end

    // Round, clamp and output register
    // The true product is below 2^32, so the sum of the two halves fits in 16 bits after the rounding.
    assign rounded = high_half_q + {14'd0, low_carry_q};

    always_ff @(posedge stage_clk[2]) begin
      out_q <= (rounded[15:12] != 4'd0) ? 12'd4095 : rounded[11:0];
    end

    assign m_axis_tdata[12*j +: 12] = out_q;
  end

  assign m_axis_tvalid = valid_q[2];
  // The flags have no reset, so they are masked while no beat is on the output.
  assign m_axis_tuser = out_flags_q[0] & valid_q[2];
  assign m_axis_tlast = out_flags_q[1] & valid_q[2];

endmodule
