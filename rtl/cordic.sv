// ============================================================================
// cordic.sv : iterative CORDIC for angle and unit phasor
// ============================================================================

module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start_vector,
  input  logic               start_rotate,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic signed [15:0] angle_in,
  output logic               done,
  output logic signed [16:0] phasor_cos,
  output logic signed [16:0] phasor_sin,
  output logic signed [15:0] angle
);

  localparam logic signed [17:0] PHASOR_START = 18'sd9949;
  localparam logic signed [15:0] QUARTER      = 16'sd16384;

  logic               busy;
  logic               rotating;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [15:0] z;
  logic [3:0]         step;
  logic [15:0]        step_angle;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic               towards_positive;

  // Arctangent table
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  // Micro-rotation
  // Vectoring drives y to zero and rotation drives z to zero. Both use the
  // same step, with the direction taken from y or from z.
  assign x_shifted        = x >>> step;
  assign y_shifted        = y >>> step;
  assign towards_positive = rotating ? z[15] : !y[17];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start_vector || start_rotate) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == 4'd13) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Start and iterations
  // The z register wraps at 16 bits like every angle of the tracker, so a
  // vector near pi can read as a negative angle.
  always_ff @(posedge clk) begin
    if (start_vector) begin
      rotating <= 1'b0;
      if (x_in[15] && !y_in[15]) begin
        x <= 18'(y_in);
        y <= -18'(x_in);
        z <= QUARTER;
      end else if (x_in[15]) begin
        x <= -18'(y_in);
        y <= 18'(x_in);
        z <= -QUARTER;
      end else begin
        x <= 18'(x_in);
        y <= 18'(y_in);
        z <= '0;
      end
    end else if (start_rotate) begin
      rotating <= 1'b1;
      if (angle_in > QUARTER) begin
        x <= '0;
        y <= PHASOR_START;
        z <= angle_in - QUARTER;
      end else if (angle_in < -QUARTER) begin
        x <= '0;
        y <= -PHASOR_START;
        z <= angle_in + QUARTER;
      end else begin
        x <= PHASOR_START;
        y <= '0;
        z <= angle_in;
      end
    end else if (busy) begin
      if (towards_positive) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  // Results
  // After a rotation both parts lie within +-16385, so 17 bits carry them.
  assign phasor_cos = x[16:0];
  assign phasor_sin = y[16:0];
  assign angle      = z;

endmodule
