`timescale 1ns / 1fs

module fourstate_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  always #0.4715 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // PORTS
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [95:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [71:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  horehound dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULT
  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish;
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // CONTROL OUTPUTS
  task automatic check_core;
    if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
    if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    if ($isunknown(m_axis_tuser)) fail($sformatf("m_axis_tuser is %b", m_axis_tuser));
    if ($isunknown(m_axis_tlast)) fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
  endtask

  task automatic check_ahb;
    if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
    if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b", ahb_hresp));
  endtask

  // EDGES SINCE RELEASE
  // Each domain is checked from the third rising edge of its clock after its reset pin rose, and then
  // at every edge of either clock. A value is taken as it stands just before the edge. A domain whose
  // pin has not yet been low is not checked, because one power-up order holds hresetn high at first.
  int core_edges = -1;                     // -1 until rst_n has been low
  int ahb_edges = -1;                      // -1 until hresetn has been low

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges = 0;
    end else if (core_edges >= 0 && core_edges < 3) begin
      core_edges++;
    end
    if (core_edges >= 3) check_core();
    if (ahb_edges >= 3) check_ahb();
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      ahb_edges = 0;
    end else if (ahb_edges >= 0 && ahb_edges < 3) begin
      ahb_edges++;
    end
    if (core_edges >= 3) check_core();
    if (ahb_edges >= 3) check_ahb();
  end

  always @(negedge clk or negedge hclk) begin
    if (core_edges >= 3) check_core();
    if (ahb_edges >= 3) check_ahb();
  end

  // OUTPUT BEATS
  int beats_in = 0;
  int beats_out = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_in++;
    end
    if (m_axis_tvalid === 1'b1) begin
      beats_out++;
    end
  end

  // AHB MASTER
  // Signals change at the falling edge of hclk, away from the edges at which the slave samples them.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic response);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;

    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;

    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        response;

    ahb_transfer(1'b1, address, data, rdata, response);
    if (response !== 1'b0) fail($sformatf("write of %h to 0x%03h answered %b", data, address, response));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic response;

    ahb_transfer(1'b0, address, 32'd0, data, response);
    if (response !== 1'b0) fail($sformatf("read of 0x%03h answered %b", address, response));
  endtask

  // VIDEO SOURCE
  task automatic send_frame(int width, int height);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x += 2) begin
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {$urandom(), $urandom(), $urandom()};
        s_axis_tuser = (x == 0) && (y == 0);
        s_axis_tlast = (x == width - 2);
      end
    end

    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #100000;
    fail("watchdog expired");
    finish();
  end

  // POWER-UP ORDERS
  // The resets start unknown and are released between edges. In "together" both fall before the first
  // clock edge and are held for four hclk edges. In "short_core" both fall together but rst_n is held
  // over its two-edge minimum only, which ends before the bridge's reset answer is known on clk. In
  // "late_ahb" hresetn is held high at power-up and first asserted after the core reset has ended.
  string order = "together";

  task automatic power_up;
    #0.1;
    if (order == "together") begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge hclk);
      hresetn = 1'b1;
    end else if (order == "short_core") begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      repeat (2) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (4) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
    end else if (order == "late_ahb") begin
      rst_n = 1'b0;
      hresetn = 1'b1;
      repeat (20) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      fail($sformatf("unknown power-up order %s", order));
      finish();
    end
  endtask

  // SEQUENCE
  logic [31:0] id;
  logic [31:0] status;

  initial begin
    void'($value$plusargs("order=%s", order));
    $display("order %s", order);
    power_up();

    repeat (300) @(posedge clk);
    if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready is %b after reset", s_axis_tready));

    ahb_read(12'h00C, id);
    $display("ID 0x%08h", id);
    if (id[31:16] !== 16'h484C) fail($sformatf("ID reads %h", id));

    // Size 128x64 with ENABLE clear, committed at the frame's TUSER beat
    ahb_write(12'h010, 32'd128);
    ahb_write(12'h014, 32'd64);
    ahb_write(12'h000, 32'h2);
    send_frame(128, 64);

    // Blanking long enough for the grid update
    repeat (1500) @(posedge clk);

    ahb_read(12'h004, status);
    $display("STATUS 0x%08h", status);
    $display("beats in %0d, out %0d", beats_in, beats_out);
    if (beats_out != beats_in) fail($sformatf("%0d beats in, %0d out", beats_in, beats_out));

    finish();
  end

endmodule
