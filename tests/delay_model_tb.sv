`timescale 1ns/1ps

// Checks of the delay cell model in tb/, one case a run (+case=NAME):
//   good      an edge down a strobe line with an inverter in it arrives at the
//             sum of the cells' rise and fall delays; a DQ line's end takes
//             its level 1 ps before the next strobe line end after its own
//             due time;
//             a cell on its own passes its input through at once
//   late      the same edges 2.2 ms into the run, past 2^31 ps, where a
//             32-bit time in picoseconds would wrap
//   overtake  a low pulse narrower than the rise-fall difference of a cell
//             must stop the run
//   branch    a cell that drives two delay cells must stop the run
//   undriven  an input that changes without its driver must stop the run

// four cells with an inverter after the second; the instance name u_strobe
// gives them the strobe cells' delays
module delay_model_line (
  input  logic a,
  input  logic ext,
  output wire [3:0] y
);

  sg13g2_dlygate4sd2_1 c0 (.X(y[0]), .A(a));
  sg13g2_dlygate4sd2_1 c1 (.X(y[1]), .A(y[0]));
  sg13g2_dlygate4sd2_1 c2 (.X(y[2]), .A(~y[1] ^ ext));
  sg13g2_dlygate4sd2_1 c3 (.X(y[3]), .A(y[2]));

endmodule

// two cells; the instance name u_lane makes them a DQ line, whose end does
// not wake the scheduler
module delay_model_pair (
  input  logic a,
  output wire [1:0] y
);

  sg13g2_dlygate4sd2_1 c4 (.X(y[0]), .A(a));
  sg13g2_dlygate4sd2_1 c5 (.X(y[1]), .A(y[0]));

endmodule

module delay_model_tb;

  string which;
  bit branch = 1'b0;
  logic a = 1'b0;
  logic b = 1'b0;
  logic c = 1'b0;
  logic ext = 1'b0;
  wire [6:0] y;
  int errors = 0;

  // past 2^31 ps (2.147 ms)
  localparam real LATE_NS = 2_200_000.0;

  // strobe line: c0 to c3; DQ line: c4 (or c0's second follower), c5; c6 alone
  delay_model_line u_strobe (.a(a), .ext(ext), .y(y[3:0]));
  delay_model_pair u_lane (.a(branch ? y[0] : b), .y(y[5:4]));
  sg13g2_dlygate4sd2_1 c6 (.X(y[6]), .A(c));

  task automatic expect_edge(input int bit_index, input logic level, input real at_ns);
    real now_ns;
    @(y[bit_index]);
    now_ns = $realtime;
    if (y[bit_index] !== level || now_ns < at_ns - 0.0005 || now_ns > at_ns + 0.0005) begin
      $display("y[%0d] became %b at %0.3f ns, expected %b at %0.3f ns", bit_index, y[bit_index], now_ns, level,
               at_ns);
      errors++;
    end
  endtask

  // strobe cells rise in 126 ps and fall in 136 ps at the fast corner, DQ
  // cells in 154 and 166 ps; c2 and c3 see the inverted edge. The DQ line's
  // end is due 10.508 ns after base_ns and shows 1 ps before the strobe
  // line's end.
  task automatic line_edges(input real base_ns);
    #5 a = 1'b1;
    fork
      expect_edge(3, 1'b0, base_ns + 10.0 + 0.126 + 0.126 + 0.136 + 0.136);
      expect_edge(5, 1'b1, base_ns + 10.523);
      expect_edge(6, 1'b1, base_ns + 10.3);
      #0.2 b = 1'b1;
      #0.3 c = 1'b1;
    join
    #5 a = 1'b0;
    expect_edge(3, 1'b1, base_ns + 15.524 + 0.136 + 0.136 + 0.126 + 0.126);
    if (y[5] !== 1'b1 || y[6] !== 1'b1) begin
      $display("the DQ line or the cell on its own changed with the strobe line");
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", which))
      which = "good";
    branch = (which == "branch");
    #5;
    if (y !== 7'b0001100 && which != "branch") begin
      $display("lines settled to %b, expected 0001100", y);
      errors++;
    end

    case (which)
      "good", "late": begin
        if (which == "late")
          #(LATE_NS);
        line_edges(which == "late" ? LATE_NS : 0.0);
        if (errors == 0)
          $display("MODEL PASS");
        else
          $display("MODEL FAIL");
      end
      "overtake": begin
        #5 a = 1'b1;
        #5 a = 1'b0;
        #0.005 a = 1'b1;
        #5 $display("MODEL FAIL: the narrow pulse passed");
      end
      "undriven": begin
        #5 ext = 1'b1;
        #5 a = 1'b1;
        #5 $display("MODEL FAIL: the undriven change passed");
      end
      "branch": begin
        #5 $display("MODEL FAIL: the branch passed");
      end
      default: $display("MODEL FAIL: no case %s", which);
    endcase
    $finish;
  end

endmodule
