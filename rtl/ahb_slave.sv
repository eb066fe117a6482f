// AHB-Lite slave on hclk that answers ID and unmapped offsets itself and passes core registers to the bridge.
module ahb_slave #(
  parameter int TABLE_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // BRIDGE
  output logic        bridge_request,     // held from the address phase until done or error
  output logic        bridge_write,
  output logic [9:0]  bridge_word,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h484C_0000 + 32'(TABLE_DEPTH);
  localparam logic [9:0]  ID_WORD = 10'h003;
  localparam logic [9:0]  LAST_PARAMETER_WORD = 10'h00D;
  localparam logic [9:0]  MTAB_WORD = 10'h040;
  localparam logic [9:0]  ETAB_WORD = 10'h100;

  typedef enum logic [1:0] {
    IDLE,
    BRIDGE,
    ERROR
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_q;
  logic [9:0]  word_q;

  // ADDRESS PHASE DECODE
  logic       transfer;
  logic       malformed;
  logic [9:0] word;
  logic       core_word;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign malformed = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign word = ahb_haddr[11:2];

  always_comb begin
    core_word = 1'b0;
    if (word < ID_WORD) begin
      core_word = 1'b1;
    end
    if (word > ID_WORD && word <= LAST_PARAMETER_WORD) begin
      core_word = 1'b1;
    end
    if (word >= MTAB_WORD && word < MTAB_WORD + 10'(TABLE_DEPTH)) begin
      core_word = 1'b1;
    end
    if (word >= ETAB_WORD && word < ETAB_WORD + 10'd32) begin
      core_word = 1'b1;
    end
  end

  // TRANSFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state)
        BRIDGE: begin
          if (bridge_done) begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
          end else if (bridge_error) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end
        end

        // second ERROR cycle
        ERROR: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
        end

        default: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (transfer) begin
            if (malformed || (core_word && core_in_reset)) begin
              state <= ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (core_word) begin
              state <= BRIDGE;
              hreadyout_q <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // ADDRESS AND READ DATA
  always_ff @(posedge clk) begin
    if (state == IDLE && transfer) begin
      write_q <= ahb_hwrite;
      word_q <= word;
      if (!ahb_hwrite) begin
        hrdata_q <= (word == ID_WORD) ? ID_VALUE : 32'd0;
      end
    end else if (state == BRIDGE && bridge_done && !write_q) begin
      hrdata_q <= bridge_rdata;
    end
  end

  assign bridge_request = (state == BRIDGE);
  assign bridge_write = write_q;
  assign bridge_word = word_q;
  assign bridge_wdata = ahb_hwdata;

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
