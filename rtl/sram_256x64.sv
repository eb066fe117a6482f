// Single-port 256-word by 64-bit SRAM with its read data registered.
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] ram_rdata;
  logic        read_issued;

  fakeram_256x64 ram (
    .rd_out  (ram_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // OUTPUT REGISTER
  // The macro drives X after a cycle without ce, so the register loads only after a read.
  always_ff @(posedge clk) begin
    read_issued <= ce && !we;
    if (read_issued) begin
      rdata <= ram_rdata;
    end
  end

endmodule
