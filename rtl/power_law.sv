// Table indices of the power law of a gradient value: normalized mantissa and summed exponent.
module power_law #(
  parameter int TABLE_DEPTH = 64,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,

  // GRADIENT VALUE AND ITS LEVEL
  input  logic [15:0]          value,
  input  logic [1:0]           level,
  input  logic [TAG_WIDTH-1:0] tag_in,

  // ACTIVE TABLES, READ TWO CYCLES AFTER THE INDEX
  output logic [6:0]           mtab_index,
  output logic [4:0]           etab_index,

  // TAG, ALIGNED WITH THE TABLE VALUES FOUR CYCLES AFTER THE VALUE
  output logic [TAG_WIDTH-1:0] tag_out
);

  // NORMALIZE
  logic [15:0]          nonzero;
  logic [3:0]           lead;
  logic [15:0]          shifted;
  logic [3:0]           norm_lead;
  logic [14:0]          norm_frac;
  logic [1:0]           norm_level;
  logic [TAG_WIDTH-1:0] tag_norm;

  always_comb begin
    nonzero = (value == 16'd0) ? 16'd1 : value;
    lead = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (nonzero[b]) begin
        lead = 4'(b);
      end
    end
    shifted = nonzero << (4'd15 - lead);
  end

  always_ff @(posedge clk) begin
    norm_lead <= lead;
    norm_frac <= shifted[14:0];
    norm_level <= level;
    tag_norm <= tag_in;
  end

  // TABLE INDICES
  // The summed exponent plus 24 stays within 2..27 for every level, so the exponent index needs no clamp.
  logic [21:0]          scaled;
  logic [4:0]           exponent;
  logic [TAG_WIDTH-1:0] tag_index;

  always_comb begin
    scaled = 22'(norm_frac) * 22'(TABLE_DEPTH);
    case (norm_level)
      2'd0:    exponent = 5'(norm_lead) + 5'd12;
      2'd1:    exponent = 5'(norm_lead) + 5'd4;
      2'd2:    exponent = 5'(norm_lead) + 5'd3;
      default: exponent = 5'(norm_lead) + 5'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    mtab_index <= scaled[21:15];
    etab_index <= exponent;
    tag_index <= tag_norm;
  end

  // TABLE READ
  logic [TAG_WIDTH-1:0] tag_read;

  always_ff @(posedge clk) begin
    tag_read <= tag_index;
    tag_out <= tag_read;
  end

endmodule
