`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 10.0;

  // SHIFT CLOCK
  // clk and hclk are driven from one waveform, so their edges coincide as on a tester. The clock starts high and
  // the first falling edge comes before the first rising edge, where the first bit is captured.
  logic shift_clock = 1'b1;
  always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

  // PORTS
  logic        clk;
  logic        hclk;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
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
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  assign clk = shift_clock;
  assign hclk = shift_clock;

  horehound dut (.*);

  // CHAIN PARAMETERS
  int unsigned chain_length[CHAINS];
  bit          chain_inversion[CHAINS];
  int unsigned longest;
  int unsigned seed;

  task automatic read_chains();
    int unsigned count;
    int unsigned value;
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $display("SCAN FAIL the trace gives %0d chains, the netlist has %0d scan ports", count, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL chain %0d: no traced length or inversion", chain);
        $finish;
      end
      chain_inversion[chain] = value[0];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  endtask

  // PATTERN
  // Every chain gets a run of zeros longer than the longest chain with one 1 near its end, a random word of the
  // same length, and zeros while the word is flushed out. The one's position differs from chain to chain, so a
  // swap between chains shows.
  logic [CHAINS-1:0] stimulus[];
  logic [CHAINS-1:0] response[];
  int unsigned       segment;
  int unsigned       walking_one[CHAINS];

  task automatic build_pattern();
    int unsigned cycles;
    segment = longest + 64;
    cycles = 2 * segment + longest;
    stimulus = new[cycles];
    response = new[cycles];
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stimulus[cycle] = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      walking_one[chain] = longest + 8 + 5 * chain;
      stimulus[walking_one[chain]][chain] = 1'b1;
    end
    for (int cycle = segment; cycle < 2 * segment; cycle++) begin
      stimulus[cycle] = CHAINS'($urandom);
    end
  endtask

  // SHIFT
  // Each bit goes in at the falling edge and is captured at the next rising edge. scan_out is sampled at the
  // same falling edge, before the new bit, so response[cycle] holds the chain after cycle rising edges.
  task automatic shift();
    for (int cycle = 0; cycle < stimulus.size(); cycle++) begin
      @(negedge shift_clock);
      response[cycle] = scan_out;
      scan_in = stimulus[cycle];
    end
  endtask

  // CHECK
  // The first change of scan_out after the zeros shows the walking one, inverted or not.
  function automatic int unsigned first_one(int chain);
    for (int cycle = longest; cycle < response.size(); cycle++) begin
      if (response[cycle][chain] != response[longest][chain]) begin
        return cycle;
      end
    end
    return 0;
  endfunction

  function automatic bit check_chain(int chain);
    int unsigned length = chain_length[chain];
    int unsigned mismatches = 0;
    int unsigned first_mismatch = 0;
    int unsigned checked = 0;
    int unsigned arrival = first_one(chain);
    int delay = int'(arrival) - int'(walking_one[chain]);
    string seen;
    for (int cycle = length; cycle < response.size(); cycle++) begin
      if (response[cycle][chain] !== (stimulus[cycle - length][chain] ^ chain_inversion[chain])) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
      checked++;
    end
    seen = arrival ? $sformatf("%0d cycles after the walking one went in", delay) : "never";
    $display("chain %0d: length %0d, inversion %0d, first change out %s, %0d of %0d bits wrong%s", chain,
             length, chain_inversion[chain], seen, mismatches, checked,
             mismatches ? $sformatf(" from cycle %0d", first_mismatch) : "");
    if (mismatches) begin
      $display("SCAN FAIL chain %0d: %0d of %0d shifted bits differ from the traced length and inversion", chain,
               mismatches, checked);
    end
    return mismatches == 0;
  endfunction

  // RUN
  initial begin
    bit passed = 1'b1;
    read_chains();
    build_pattern();
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed &= check_chain(chain);
    end
    $display("%0d shift cycles at %0.1f ns", stimulus.size(), SHIFT_PERIOD);
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(SHIFT_PERIOD * 100000);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
