// ============================================================================
// nsd_lane_argmax.sv : argmax by elimination, most significant bit first
// ============================================================================

module nsd_lane_argmax #(
  parameter  int COUNT = 2,
  parameter  int WIDTH = 1,
  parameter  int HIGH  = WIDTH - 1,
  parameter  int LOW   = 0,
  localparam int BITS  = HIGH - LOW + 1
) (
  input  logic [COUNT-1:0]              alive_in,
  input  logic [COUNT-1:0][WIDTH-1:0]   values,
  output logic [COUNT-1:0]              alive_out,
  output logic [BITS-1:0]               max_bits
);

  // A bit of the maximum is set when any survivor has it set, and then
  // only those survivors stay. Each step is one wide OR, with no carry.
  always_comb begin
    logic [COUNT-1:0] alive;
    logic [COUNT-1:0] hit;

    alive = alive_in;
    for (int b = HIGH; b >= LOW; b--) begin
      for (int i = 0; i < COUNT; i++)
        hit[i] = alive[i] && values[i][b];

      max_bits[b - LOW] = |hit;
      if (|hit)
        alive = hit;
    end

    alive_out = alive;
  end

endmodule
