// Four-phase request and acknowledge bridge that carries register accesses from hclk to clk.
module reg_bridge (
  // HCLK HALF
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_word,
  input  logic [31:0] request_wdata,
  output logic        request_done,       // OKAY, with request_rdata valid
  output logic        request_error,      // ended by a core reset
  output logic [31:0] request_rdata,
  output logic        core_in_reset,

  // CLK HALF
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // HANDSHAKE SIGNALS
  logic       request_open;                // hclk, the request line
  logic [1:0] reset_seen;                  // hclk, answer to the latest raise
  logic       acknowledge;                 // clk
  logic       reset_flag;                  // clk, core-in-reset flag
  logic [1:0] reset_count;                 // clk, advances when the flag rises

  logic       acknowledge_hclk;
  logic       reset_flag_hclk;
  logic [1:0] reset_count_hclk;
  logic       request_clk;
  logic [1:0] reset_seen_clk;

  // The synchronizers have no reset: each side must see the other's true level right after its own reset.
  // reset_count and reset_seen are Gray-coded and change one bit at a time, so each bit can take its own two flops.
  sync_2ff acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  sync_2ff reset_flag_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reset_flag),
    .q     (reset_flag_hclk)
  );

  sync_2ff #(.WIDTH(2)) reset_count_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (reset_count),
    .q     (reset_count_hclk)
  );

  sync_2ff request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_open),
    .q     (request_clk)
  );

  sync_2ff #(.WIDTH(2)) reset_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_seen),
    .q     (reset_seen_clk)
  );

  // HCLK HALF
  logic [1:0]  settle;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic        open;

  assign open = request && !request_open && !acknowledge_hclk && !reset_flag_hclk && settle[1];
  assign request_done = request_open && acknowledge_hclk;
  assign request_error = request && reset_flag_hclk && !request_done;

  // After its own reset the half waits two more cycles before it opens a request, so that an
  // acknowledge of a request cut off by the reset has fallen before the next one can complete.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request_open <= 1'b0;
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
      if (request_done || request_error) begin
        request_open <= 1'b0;
      end else if (open) begin
        request_open <= 1'b1;
      end
    end
  end

  // RESET ANSWER
  // The answer copies bit 0 of the count before bit 1 and is cleared bit 1 first, so it changes one bit an
  // edge. Its cleared values 00 and 01 are never a raise count, so an AHB reset cannot answer a raise.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      reset_seen <= {1'b0, reset_seen[1] & reset_seen[0]};
    end else begin
      reset_seen[0] <= reset_count_hclk[0];
      if (reset_seen[0] == reset_count_hclk[0]) begin
        reset_seen[1] <= reset_count_hclk[1];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (open) begin
      held_write <= request_write;
      held_word <= request_word;
      held_wdata <= request_wdata;
    end
  end

  assign core_in_reset = reset_flag_hclk;

  // CLK HALF
  logic        armed;
  logic        busy;
  logic [31:0] held_rdata;

  assign access = armed && request_clk && !busy;
  assign access_write = held_write;
  assign access_word = held_word;
  assign access_wdata = held_wdata;

  // RAISE COUNT
  // Every new raise steps the count to a value that neither the answer to the previous raise nor a cleared
  // answer can hold (00 to 10, then 11 and 10 in turn). A reset during an unanswered raise keeps that raise.
  // While the flag is up, in reset or not, an answered count is reloaded from the answer. The value is the same,
  // but the reload takes the count out of an unknown power-up state, also when the answer becomes known only after
  // a short core reset has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      reset_flag <= 1'b1;
      if (!reset_flag) begin
        reset_count <= {1'b1, reset_count[0] ^ reset_count[1]};
      end else if (reset_seen_clk != reset_count) begin
        reset_count <= reset_count;
      end else begin
        reset_count <= reset_seen_clk;
      end
    end else begin
      if (reset_flag && reset_seen_clk == reset_count) begin
        reset_flag <= 1'b0;
      end

      if (reset_flag && reset_seen_clk != reset_count) begin
        reset_count <= reset_count;
      end else if (reset_flag) begin
        reset_count <= reset_seen_clk;
      end

      if (access) begin
        armed <= 1'b0;
        busy <= 1'b1;
      end else if (!reset_flag && !request_clk) begin
        armed <= 1'b1;
      end

      // A request that fell while its access was in flight was cut off by an AHB reset, so it gets
      // no acknowledge. A request raised since then waits for the access to finish.
      if (access_done) begin
        busy <= 1'b0;
        acknowledge <= request_clk && !armed;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      held_rdata <= access_rdata;
    end
  end

  assign request_rdata = held_rdata;

endmodule
