// ============================================================================
// nsd_cdc_handshake.sv : register request handshake between hclk and clk
// ============================================================================

module nsd_cdc_handshake (
  // AHB side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_ready,
  input  logic        host_start,
  input  logic [11:0] host_address,
  input  logic        host_write,
  input  logic [3:0]  host_strobe,
  input  logic [31:0] host_write_data,
  output logic        host_idle,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic        host_error,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        request,
  output logic [11:0] address,
  output logic        write,
  output logic [3:0]  strobe,
  output logic [31:0] write_data,
  input  logic        response_valid,
  input  logic [31:0] read_data,
  input  logic        response_error
);

  // ==========================================================================
  // AHB side
  // ==========================================================================

  logic [11:0] held_address_q;
  logic        held_write_q;
  logic [3:0]  held_strobe_q;
  logic [31:0] held_write_data_q;
  logic        launch_q;
  logic        host_request_q;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic        acknowledge_seen;

  // ---------------------------------------------------------------- held request
  // No reset, so that a reset of either domain never changes a word that the
  // other side may still be reading.
  always_ff @(posedge hclk) begin
    if (host_start) begin
      held_address_q    <= host_address;
      held_write_q      <= host_write;
      held_strobe_q     <= host_strobe;
      held_write_data_q <= host_write_data;
    end
  end

  // ---------------------------------------------------------------- request flag
  // The request rises one cycle after the held words are loaded.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      launch_q       <= 1'b0;
      host_request_q <= 1'b0;
    end else begin
      launch_q <= host_start;
      if (!core_ready) begin
        host_request_q <= 1'b0;
      end else if (launch_q) begin
        host_request_q <= 1'b1;
      end else if (acknowledge_seen) begin
        host_request_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- acknowledge view
  nsd_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  assign acknowledge_seen = acknowledge_sync & core_ready;
  assign host_idle        = ~launch_q & ~host_request_q & ~acknowledge_seen;
  assign host_done        = host_request_q & acknowledge_seen;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic        request_sync;
  logic        start;
  logic        busy_q;
  logic        core_request_q;
  logic [11:0] address_q;
  logic        write_q;
  logic [3:0]  strobe_q;
  logic [31:0] write_data_q;
  logic [31:0] held_read_data_q;
  logic        held_error_q;

  nsd_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_request_q),
    .q     (request_sync)
  );

  assign start = request_sync & ~acknowledge_q & ~busy_q;

  // ---------------------------------------------------------------- data gate
  // The request capture and the held response load on the start and on the
  // response, both known only in the cycle before their edge, so the gate
  // takes them directly. The flags and synchronizers stay on the free clock.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = start | response_valid;

  nsd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------- request capture
  always_ff @(posedge gated_clk) begin
    if (start) begin
      address_q    <= held_address_q;
      write_q      <= held_write_q;
      strobe_q     <= held_strobe_q;
      write_data_q <= held_write_data_q;
    end
  end

  assign address    = address_q;
  assign write      = write_q;
  assign strobe     = strobe_q;
  assign write_data = write_data_q;
  assign request    = core_request_q;

  // ---------------------------------------------------------------- acknowledge flag
  // An acknowledge is raised only while the request is still seen, so that an
  // access cut short by hresetn completes without leaving the flag set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q         <= 1'b0;
      core_request_q <= 1'b0;
      acknowledge_q  <= 1'b0;
    end else begin
      core_request_q <= start;
      if (start) begin
        busy_q <= 1'b1;
      end else if (response_valid) begin
        busy_q <= 1'b0;
      end
      acknowledge_q <= request_sync & (acknowledge_q | response_valid);
    end
  end

  // ---------------------------------------------------------------- held response
  always_ff @(posedge gated_clk) begin
    if (response_valid) begin
      held_read_data_q <= read_data;
      held_error_q     <= response_error;
    end
  end

  assign host_read_data = held_read_data_q;
  assign host_error     = held_error_q;

  // ---------------------------------------------------------------- checks
  always_ff @(posedge hclk) begin
    if (host_request_q) begin
      held_while_request : assert (!host_start);
    end
    if (host_start) begin
      start_when_idle : assert (host_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q) begin
      one_request : assert (!start);
    end
  end

endmodule
