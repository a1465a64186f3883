// Timestamp-driven DPLL: PI filter on the playout phase error, clamped to 100 ppm.
module dpll (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        dpll_enable,
  input  wire [4:0]  gain_proportional,
  input  wire [4:0]  gain_integral,
  input  wire [31:0] media_time,

  input  wire        sample_valid,
  input  wire [31:0] sample_target,
  input  wire        tx_running,

  output reg  [23:0] freq_word,
  output reg         freq_valid
);

  // 100 ppm in units of 2^-32
  localparam signed [24:0] LIMIT_HIGH = 25'sd429497;
  localparam signed [24:0] LIMIT_LOW  = -25'sd429497;

  // VALID PIPELINE
  // A sample in flight is dropped when the tx side enters reset, so the
  // integrator holds its value until samples resume after the reset.
  reg capture_valid;
  reg error_valid;
  reg limit_valid;
  reg shift_valid;
  reg saturate_valid;
  reg integrate_valid;
  reg clamp_valid;
  reg output_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      error_valid     <= 1'b0;
      limit_valid     <= 1'b0;
      shift_valid     <= 1'b0;
      saturate_valid  <= 1'b0;
      integrate_valid <= 1'b0;
      clamp_valid     <= 1'b0;
      output_valid    <= 1'b0;
      freq_valid      <= 1'b0;
    end else begin
      capture_valid   <= sample_valid & tx_running;
      error_valid     <= capture_valid & tx_running;
      limit_valid     <= error_valid & tx_running;
      shift_valid     <= limit_valid & tx_running;
      saturate_valid  <= shift_valid & tx_running;
      integrate_valid <= saturate_valid & tx_running;
      clamp_valid     <= integrate_valid & tx_running;
      output_valid    <= clamp_valid;
      freq_valid      <= output_valid;
    end
  end

  // CLOCK GATE
  wire filter_active = sample_valid | capture_valid | error_valid | limit_valid | shift_valid |
                       saturate_valid | integrate_valid | clamp_valid | output_valid;
  wire filter_clk;

  clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (filter_active),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // PHASE ERROR
  // Positive error means the datagram entered the FIFO late, so the word
  // clock must speed up.
  reg        [31:0] capture_time;
  reg        [31:0] capture_target;
  reg               capture_enable;
  reg signed [31:0] phase_error;
  reg               error_enable;

  always @(posedge filter_clk) begin
    if (sample_valid) begin
      capture_time   <= media_time;
      capture_target <= sample_target;
      capture_enable <= dpll_enable;
    end
    if (capture_valid) begin
      phase_error  <= capture_time - capture_target;
      error_enable <= capture_enable;
    end
  end

  // GAINS
  // The gains are left shifts: one tick of error (37 ns) must move the word
  // clock by several ppm, which is thousands of 2^-32 steps. The error is
  // clamped to 20 bits first, since anything larger saturates the output.
  wire error_above = ~phase_error[31] & (phase_error[30:19] != 12'h000);
  wire error_below =  phase_error[31] & (phase_error[30:19] != 12'hFFF);

  reg signed [19:0] error_short;
  reg               clamp_error_enable;

  always @(posedge filter_clk) begin
    if (error_valid) begin
      if (error_above)
        error_short <= 20'sh7FFFF;
      else if (error_below)
        error_short <= -20'sh80000;
      else
        error_short <= phase_error[19:0];
      clamp_error_enable <= error_enable;
    end
  end

  wire signed [51:0] error_wide = {{32{error_short[19]}}, error_short};

  reg signed [51:0] proportional_term;
  reg signed [51:0] integral_step;
  reg               shift_enable;

  always @(posedge filter_clk) begin
    if (limit_valid) begin
      proportional_term <= error_wide <<< gain_proportional;
      integral_step     <= error_wide <<< gain_integral;
      shift_enable      <= clamp_error_enable;
    end
  end

  // SATURATE TO 24 BITS
  reg signed [23:0] proportional_short;
  reg signed [23:0] integral_short;
  reg               saturate_enable;

  wire proportional_fits = (proportional_term[51:23] == {29{proportional_term[51]}});
  wire integral_fits     = (integral_step[51:23] == {29{integral_step[51]}});

  always @(posedge filter_clk) begin
    if (shift_valid) begin
      if (proportional_fits)
        proportional_short <= proportional_term[23:0];
      else
        proportional_short <= proportional_term[51] ? 24'h800000 : 24'h7FFFFF;
      if (integral_fits)
        integral_short <= integral_step[23:0];
      else
        integral_short <= integral_step[51] ? 24'h800000 : 24'h7FFFFF;
      saturate_enable <= shift_enable;
    end
  end

  // INTEGRATOR
  reg signed [23:0] integrator;
  reg signed [24:0] integrator_sum;
  reg signed [23:0] proportional_hold;
  reg               integrate_enable;

  always @(posedge filter_clk) begin
    if (saturate_valid) begin
      integrator_sum    <= {integrator[23], integrator} + {integral_short[23], integral_short};
      proportional_hold <= proportional_short;
      integrate_enable  <= saturate_enable;
    end
  end

  always @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= 24'sd0;
    end else if (integrate_valid & tx_running) begin
      if (!integrate_enable)
        integrator <= 24'sd0;
      else if (integrator_sum > LIMIT_HIGH)
        integrator <= LIMIT_HIGH[23:0];
      else if (integrator_sum < LIMIT_LOW)
        integrator <= LIMIT_LOW[23:0];
      else
        integrator <= integrator_sum[23:0];
    end
  end

  // OUTPUT
  reg signed [24:0] output_sum;
  reg               output_enable;

  always @(posedge filter_clk) begin
    if (clamp_valid) begin
      output_sum    <= {proportional_hold[23], proportional_hold} + {integrator[23], integrator};
      output_enable <= integrate_enable;
    end
  end

  always @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_word <= 24'd0;
    end else if (output_valid) begin
      if (!output_enable)
        freq_word <= 24'd0;
      else if (output_sum > LIMIT_HIGH)
        freq_word <= LIMIT_HIGH[23:0];
      else if (output_sum < LIMIT_LOW)
        freq_word <= LIMIT_LOW[23:0];
      else
        freq_word <= output_sum[23:0];
    end
  end

endmodule
