// Phase detector and loop filter of one group

module phase_loop
  import echo_canceller_pkg::*;
#(
  parameter int TOP_WIDTH = 6
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0][3:0][1:0][TOP_WIDTH-1:0]     residual,
  input  logic [1:0][3:0][1:0][REPLICA_WIDTH-1:0] replica,
  input  logic                                    detector_valid,
  input  logic                                    active,
  input  logic                                    loop_enable,
  input  logic [4:0]                              kp_shift,
  input  logic [4:0]                              ki_shift,
  output logic [PHASE_WIDTH-1:0]                  frequency,
  output logic [PHASE_WIDTH-1:0]                  proportional,
  output logic [PHASE_WIDTH-1:0]                  frequency_next
);

  localparam int PRODUCT_WIDTH = 12;
  localparam int HALF_WIDTH = 14;
  localparam int DETECTOR_WIDTH = 16;

  logic [2:0][1:0][3:0][1:0][TOP_WIDTH-1:0] replica_top;
  logic [1:0][3:0][1:0][PRODUCT_WIDTH-1:0]   product_next;
  logic [1:0][3:0][1:0][PRODUCT_WIDTH-1:0]   product;
  logic [1:0][HALF_WIDTH-1:0]                half_sum_next;
  logic [1:0][HALF_WIDTH-1:0]                half_sum;
  logic [DETECTOR_WIDTH-1:0]                 detector;
  logic [PHASE_WIDTH-1:0]                    proportional_next;

  // Keep the top bits of the replica until the residual of its word arrives
  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int p = 0; p < 4; p++) begin
        for (int part = 0; part < 2; part++) begin
          replica_top[0][q][p][part] <= replica[q][p][part][REPLICA_WIDTH-1 -: TOP_WIDTH];
        end
      end
    end
    replica_top[1] <= replica_top[0];
    replica_top[2] <= replica_top[1];
  end

  // Multiply per lane, for Im(e conj(r)) on the top six bits
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int p = 0; p < 4; p++) begin
        logic signed [TOP_WIDTH-1:0] error_re;
        logic signed [TOP_WIDTH-1:0] error_im;
        logic signed [TOP_WIDTH-1:0] echo_re;
        logic signed [TOP_WIDTH-1:0] echo_im;
        logic signed [PRODUCT_WIDTH-1:0] imaginary_by_real;
        logic signed [PRODUCT_WIDTH-1:0] real_by_imaginary;
        error_re = residual[q][p][0];
        error_im = residual[q][p][1];
        echo_re = replica_top[2][q][p][0];
        echo_im = replica_top[2][q][p][1];
        imaginary_by_real = error_im * echo_re;
        real_by_imaginary = error_re * echo_im;
        product_next[q][p][0] = imaginary_by_real;
        product_next[q][p][1] = real_by_imaginary;
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= product_next;
  end

  // Take the lane differences and sum the lanes of each polarization
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic signed [HALF_WIDTH-1:0] sum;
      sum = '0;
      for (int p = 0; p < 4; p++) begin
        sum = sum + HALF_WIDTH'(signed'(product[q][p][0])) - HALF_WIDTH'(signed'(product[q][p][1]));
      end
      half_sum_next[q] = sum;
    end
  end

  always_ff @(posedge clk) begin
    half_sum <= half_sum_next;
  end

  // Sum over the eight lanes
  always_ff @(posedge clk) begin
    detector <= DETECTOR_WIDTH'(signed'(half_sum[0])) + DETECTOR_WIDTH'(signed'(half_sum[1]));
  end

  // Loop filter
  always_comb begin
    logic signed [PHASE_WIDTH-1:0] scaled;
    logic signed [PHASE_WIDTH-1:0] integral;
    logic signed [PHASE_WIDTH-1:0] direct;
    scaled = (detector_valid & loop_enable) ? {detector, 16'd0} : '0;
    integral = scaled >>> ki_shift;
    direct = scaled >>> kp_shift;
    frequency_next = active ? frequency + integral : '0;
    proportional_next = active ? direct : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frequency <= '0;
      proportional <= '0;
    end else begin
      frequency <= frequency_next;
      proportional <= proportional_next;
    end
  end

endmodule
