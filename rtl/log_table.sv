// Breakpoints of log2(1 + i/32) in U0.12, the rise to the next breakpoint and three times that rise.
module log_table (
  input  logic [4:0]  index,
  output logic [11:0] base,
  output logic [7:0]  step,
  output logic [9:0]  step_triple
);

  // Entry i is round(4096 * log2(1 + i/32)), rounded half up; entry 32 is 4096.
  always_comb begin
    case (index)
      5'd0: begin
        base = 12'd0;
        step = 8'd182;
        step_triple = 10'd546;
      end
      5'd1: begin
        base = 12'd182;
        step = 8'd176;
        step_triple = 10'd528;
      end
      5'd2: begin
        base = 12'd358;
        step = 8'd172;
        step_triple = 10'd516;
      end
      5'd3: begin
        base = 12'd530;
        step = 8'd166;
        step_triple = 10'd498;
      end
      5'd4: begin
        base = 12'd696;
        step = 8'd162;
        step_triple = 10'd486;
      end
      5'd5: begin
        base = 12'd858;
        step = 8'd158;
        step_triple = 10'd474;
      end
      5'd6: begin
        base = 12'd1016;
        step = 8'd153;
        step_triple = 10'd459;
      end
      5'd7: begin
        base = 12'd1169;
        step = 8'd150;
        step_triple = 10'd450;
      end
      5'd8: begin
        base = 12'd1319;
        step = 8'd146;
        step_triple = 10'd438;
      end
      5'd9: begin
        base = 12'd1465;
        step = 8'd142;
        step_triple = 10'd426;
      end
      5'd10: begin
        base = 12'd1607;
        step = 8'd139;
        step_triple = 10'd417;
      end
      5'd11: begin
        base = 12'd1746;
        step = 8'd136;
        step_triple = 10'd408;
      end
      5'd12: begin
        base = 12'd1882;
        step = 8'd133;
        step_triple = 10'd399;
      end
      5'd13: begin
        base = 12'd2015;
        step = 8'd130;
        step_triple = 10'd390;
      end
      5'd14: begin
        base = 12'd2145;
        step = 8'd127;
        step_triple = 10'd381;
      end
      5'd15: begin
        base = 12'd2272;
        step = 8'd124;
        step_triple = 10'd372;
      end
      5'd16: begin
        base = 12'd2396;
        step = 8'd122;
        step_triple = 10'd366;
      end
      5'd17: begin
        base = 12'd2518;
        step = 8'd119;
        step_triple = 10'd357;
      end
      5'd18: begin
        base = 12'd2637;
        step = 8'd117;
        step_triple = 10'd351;
      end
      5'd19: begin
        base = 12'd2754;
        step = 8'd115;
        step_triple = 10'd345;
      end
      5'd20: begin
        base = 12'd2869;
        step = 8'd113;
        step_triple = 10'd339;
      end
      5'd21: begin
        base = 12'd2982;
        step = 8'd110;
        step_triple = 10'd330;
      end
      5'd22: begin
        base = 12'd3092;
        step = 8'd108;
        step_triple = 10'd324;
      end
      5'd23: begin
        base = 12'd3200;
        step = 8'd107;
        step_triple = 10'd321;
      end
      5'd24: begin
        base = 12'd3307;
        step = 8'd105;
        step_triple = 10'd315;
      end
      5'd25: begin
        base = 12'd3412;
        step = 8'd102;
        step_triple = 10'd306;
      end
      5'd26: begin
        base = 12'd3514;
        step = 8'd101;
        step_triple = 10'd303;
      end
      5'd27: begin
        base = 12'd3615;
        step = 8'd100;
        step_triple = 10'd300;
      end
      5'd28: begin
        base = 12'd3715;
        step = 8'd97;
        step_triple = 10'd291;
      end
      5'd29: begin
        base = 12'd3812;
        step = 8'd96;
        step_triple = 10'd288;
      end
      5'd30: begin
        base = 12'd3908;
        step = 8'd95;
        step_triple = 10'd285;
      end
      5'd31: begin
        base = 12'd4003;
        step = 8'd93;
        step_triple = 10'd279;
      end
    endcase
  end

endmodule
