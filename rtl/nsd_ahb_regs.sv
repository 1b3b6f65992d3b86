// ============================================================================
// nsd_ahb_regs.sv : AHB-Lite register slave on hclk
// ============================================================================

module nsd_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // interrupt
  input  logic        irq_level,
  output logic        irq,

  // core reset view
  input  logic        core_reset_n,
  output logic        core_ready,

  // handshake, AHB side
  output logic        host_start,
  output logic [11:0] host_address,
  output logic        host_write,
  output logic [3:0]  host_strobe,
  output logic [31:0] host_write_data,
  input  logic        host_idle,
  input  logic        host_done,
  input  logic [31:0] host_read_data,
  input  logic        host_error
);

  // ---------------------------------------------------------------- states
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_START,
    STATE_WAIT_DONE,
    STATE_ERROR
  } state_t;

  // ---------------------------------------------------------------- declarations
  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [11:0] address_q;
  logic        write_q;
  logic [3:0]  strobe_q;
  logic        irq_sync;
  logic        irq_q;

  logic        take;
  logic        size_ok;
  logic [3:0]  strobe_next;

  // ---------------------------------------------------------------- core reset view
  // The core reset is sampled as a level, so that every flop of the slave and
  // the handshake sees it change at the same hclk edge. The synchronizer has
  // no reset, so that an AHB reset keeps the view of the core.
  nsd_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  // ---------------------------------------------------------------- address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1] & (state_q == STATE_IDLE);

  always_comb begin
    case (ahb_hsize)
      3'd0 : begin
        size_ok     = 1'b1;
        strobe_next = 4'b0001 << ahb_haddr[1:0];
      end
      3'd1 : begin
        size_ok     = ~ahb_haddr[0];
        strobe_next = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      end
      3'd2 : begin
        size_ok     = ahb_haddr[1:0] == 2'd0;
        strobe_next = 4'b1111;
      end
      default : begin
        size_ok     = 1'b0;
        strobe_next = 4'b0000;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      address_q <= '0;
      write_q   <= 1'b0;
      strobe_q  <= '0;
    end else if (take) begin
      address_q <= ahb_haddr;
      write_q   <= ahb_hwrite;
      strobe_q  <= strobe_next;
    end
  end

  // ---------------------------------------------------------------- transfer control
  // An access never waits for a core that is seen in reset. It is answered
  // with ERROR, and the handshake drops its request on the same view.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q     <= STATE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      hrdata_q    <= '0;
    end else begin
      case (state_q)
        STATE_IDLE : begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (take) begin
            hreadyout_q <= 1'b0;
            if (!core_ready || !size_ok) begin
              state_q <= STATE_ERROR;
              hresp_q <= 1'b1;
            end else begin
              state_q <= STATE_WAIT_START;
            end
          end
        end

        STATE_WAIT_START : begin
          if (!core_ready) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (host_idle) begin
            state_q <= STATE_WAIT_DONE;
          end
        end

        STATE_WAIT_DONE : begin
          if (!core_ready || (host_done && host_error)) begin
            state_q <= STATE_ERROR;
            hresp_q <= 1'b1;
          end else if (host_done) begin
            state_q     <= STATE_IDLE;
            hreadyout_q <= 1'b1;
            if (!write_q) begin
              hrdata_q <= host_read_data;
            end
          end
        end

        STATE_ERROR : begin
          state_q     <= STATE_IDLE;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // ---------------------------------------------------------------- handshake launch
  // Write data is taken from the bus in the data phase, when the request is
  // launched.
  assign host_start      = (state_q == STATE_WAIT_START) & core_ready & host_idle;
  assign host_address    = address_q;
  assign host_write      = write_q;
  assign host_strobe     = strobe_q;
  assign host_write_data = ahb_hwdata;

  // ---------------------------------------------------------------- interrupt
  nsd_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (irq_level),
    .q     (irq_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign irq = irq_q;

endmodule
