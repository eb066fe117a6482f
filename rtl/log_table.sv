// Breakpoints of log2(1 + i/32) in U0.12 and the rise to the next breakpoint.
module log_table (
  input  logic [4:0]  index,
  output logic [11:0] base,
  output logic [7:0]  step
);

  // Entry i is round(4096 * log2(1 + i/32)), rounded half up; entry 32 is 4096.
  always_comb begin
    case (index)
      5'd0: begin
        base = 12'd0;
        step = 8'd182;
      end
      5'd1: begin
        base = 12'd182;
        step = 8'd176;
      end
      5'd2: begin
        base = 12'd358;
        step = 8'd172;
      end
      5'd3: begin
        base = 12'd530;
        step = 8'd166;
      end
      5'd4: begin
        base = 12'd696;
        step = 8'd162;
      end
      5'd5: begin
        base = 12'd858;
        step = 8'd158;
      end
      5'd6: begin
        base = 12'd1016;
        step = 8'd153;
      end
      5'd7: begin
        base = 12'd1169;
        step = 8'd150;
      end
      5'd8: begin
        base = 12'd1319;
        step = 8'd146;
      end
      5'd9: begin
        base = 12'd1465;
        step = 8'd142;
      end
      5'd10: begin
        base = 12'd1607;
        step = 8'd139;
      end
      5'd11: begin
        base = 12'd1746;
        step = 8'd136;
      end
      5'd12: begin
        base = 12'd1882;
        step = 8'd133;
      end
      5'd13: begin
        base = 12'd2015;
        step = 8'd130;
      end
      5'd14: begin
        base = 12'd2145;
        step = 8'd127;
      end
      5'd15: begin
        base = 12'd2272;
        step = 8'd124;
      end
      5'd16: begin
        base = 12'd2396;
        step = 8'd122;
      end
      5'd17: begin
        base = 12'd2518;
        step = 8'd119;
      end
      5'd18: begin
        base = 12'd2637;
        step = 8'd117;
      end
      5'd19: begin
        base = 12'd2754;
        step = 8'd115;
      end
      5'd20: begin
        base = 12'd2869;
        step = 8'd113;
      end
      5'd21: begin
        base = 12'd2982;
        step = 8'd110;
      end
      5'd22: begin
        base = 12'd3092;
        step = 8'd108;
      end
      5'd23: begin
        base = 12'd3200;
        step = 8'd107;
      end
      5'd24: begin
        base = 12'd3307;
        step = 8'd105;
      end
      5'd25: begin
        base = 12'd3412;
        step = 8'd102;
      end
      5'd26: begin
        base = 12'd3514;
        step = 8'd101;
      end
      5'd27: begin
        base = 12'd3615;
        step = 8'd100;
      end
      5'd28: begin
        base = 12'd3715;
        step = 8'd97;
      end
      5'd29: begin
        base = 12'd3812;
        step = 8'd96;
      end
      5'd30: begin
        base = 12'd3908;
        step = 8'd95;
      end
      5'd31: begin
        base = 12'd4003;
        step = 8'd93;
      end
    endcase
  end

endmodule
