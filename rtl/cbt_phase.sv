// Carrier phase of the four peak sums and the four broadband sums.
// One vectoring CORDIC serves all eight operations, one iteration a cycle. Each operation loads its vector
// (turned by half a circle when I is negative), runs 16 iterations and writes z, in 1/65536 turn, to its result.
module cbt_phase (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [3:0][25:0] peak_i,
  input  logic [3:0][25:0] peak_q,
  input  logic [3:0][25:0] bb_i,
  input  logic [3:0][25:0] bb_q,
  output logic [3:0][15:0] peak_phase,
  output logic [3:0][15:0] bb_phase,
  output logic             done,
  output logic             busy
);

  logic gclk;
  logic gate_enable;

  logic [2:0] operation;
  logic loading;
  logic [3:0] iteration;
  logic signed [27:0] x;
  logic signed [27:0] y;
  logic [15:0] z;

  logic signed [25:0] source_i;
  logic signed [25:0] source_q;
  logic signed [27:0] wide_i;
  logic signed [27:0] wide_q;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic [15:0] angle;
  logic [15:0] z_next;

  // Clock gate
  assign gate_enable = start | busy | done;

  cbt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Operand select
  assign source_i = operation[2] ? bb_i[operation[1:0]] : peak_i[operation[1:0]];
  assign source_q = operation[2] ? bb_q[operation[1:0]] : peak_q[operation[1:0]];
  assign wide_i = 28'(source_i);
  assign wide_q = 28'(source_q);

  // Arctangent table
  always_comb begin
    unique case (iteration)
      4'd0:  angle = 16'd8192;
      4'd1:  angle = 16'd4836;
      4'd2:  angle = 16'd2555;
      4'd3:  angle = 16'd1297;
      4'd4:  angle = 16'd651;
      4'd5:  angle = 16'd326;
      4'd6:  angle = 16'd163;
      4'd7:  angle = 16'd81;
      4'd8:  angle = 16'd41;
      4'd9:  angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      4'd14: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // The angle accumulator is 16 bits and wraps, which gives the result modulo one turn directly.
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign z_next = y[27] ? z - angle : z + angle;

  // Iteration
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      operation <= '0;
      loading <= 1'b0;
      iteration <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
      peak_phase <= '0;
      bb_phase <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        busy <= 1'b1;
        operation <= '0;
        loading <= 1'b1;
      end else if (busy && loading) begin
        if (wide_i < 0) begin
          x <= -wide_i;
          y <= -wide_q;
          z <= 16'h8000;
        end else begin
          x <= wide_i;
          y <= wide_q;
          z <= 16'h0000;
        end
        iteration <= '0;
        loading <= 1'b0;
      end else if (busy) begin
        if (y[27]) begin
          x <= x - y_shifted;
          y <= y + x_shifted;
        end else begin
          x <= x + y_shifted;
          y <= y - x_shifted;
        end
        z <= z_next;
        iteration <= iteration + 4'd1;

        if (iteration == 4'd15) begin
          if (operation[2]) begin
            bb_phase[operation[1:0]] <= z_next;
          end else begin
            peak_phase[operation[1:0]] <= z_next;
          end
          operation <= operation + 3'd1;
          loading <= 1'b1;
          if (operation == 3'd7) begin
            busy <= 1'b0;
            done <= 1'b1;
            loading <= 1'b0;
          end
        end
      end
    end
  end

endmodule
