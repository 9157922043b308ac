// Replica filter of one lane

module replica_filter
  import echo_canceller_pkg::*;
#(
  parameter int POSITION = 0
) (
  input  logic                                    clk,
  input  logic [1:0][TAPS-1:0][FILTER_WIDTH-1:0]  difference,
  input  logic [1:0][TAPS-1:0][FILTER_WIDTH-1:0]  total,
  input  logic [1:0][TAPS+2:0][1:0]               symbols,
  output logic [1:0][FILTER_WIDTH-1:0]            filter
);

  // A negated tap product of -1024 gives a term of +1024, so the sum must
  // hold 2T x 1024 without wrapping.
  localparam int SUM_WIDTH = FILTER_WIDTH + $clog2(2 * TAPS + 1);

  logic [1:0][FILTER_WIDTH-1:0]                   filter_next;

  function automatic logic [FILTER_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] high;
    logic signed [SUM_WIDTH-1:0] low;
    high = SUM_WIDTH'((1 << (FILTER_WIDTH - 1)) - 1);
    low = -SUM_WIDTH'(1 << (FILTER_WIDTH - 1));
    if (value > high) begin
      return high[FILTER_WIDTH-1:0];
    end else if (value < low) begin
      return low[FILTER_WIDTH-1:0];
    end else begin
      return value[FILTER_WIDTH-1:0];
    end
  endfunction

  // Select each term by its symbol and sum
  // A negated term is taken as its complement, and the missing ones are added
  // together as a single count.
  always_comb begin
    logic signed [SUM_WIDTH-1:0] sum_re;
    logic signed [SUM_WIDTH-1:0] sum_im;
    logic [SUM_WIDTH-1:0]        negated_re;
    logic [SUM_WIDTH-1:0]        negated_im;
    sum_re = '0;
    sum_im = '0;
    negated_re = '0;
    negated_im = '0;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < TAPS; k++) begin
        logic [1:0]                  symbol;
        logic                        same;
        logic [FILTER_WIDTH-1:0]     magnitude_re;
        logic [FILTER_WIDTH-1:0]     magnitude_im;
        logic signed [FILTER_WIDTH-1:0] term_re;
        logic signed [FILTER_WIDTH-1:0] term_im;
        symbol = symbols[r][POSITION - k + TAPS - 1];
        same = symbol[0] == symbol[1];
        magnitude_re = same ? difference[r][k] : total[r][k];
        magnitude_im = same ? total[r][k] : difference[r][k];
        term_re = magnitude_re ^ {FILTER_WIDTH{symbol[0]}};
        term_im = magnitude_im ^ {FILTER_WIDTH{symbol[1]}};
        sum_re = sum_re + SUM_WIDTH'(term_re);
        sum_im = sum_im + SUM_WIDTH'(term_im);
        negated_re = negated_re + SUM_WIDTH'(symbol[0]);
        negated_im = negated_im + SUM_WIDTH'(symbol[1]);
      end
    end
    filter_next[0] = saturate(sum_re + signed'(negated_re));
    filter_next[1] = saturate(sum_im + signed'(negated_im));
  end

  always_ff @(posedge clk) begin
    filter <= filter_next;
  end

endmodule
