// ============================================================================
// nsd_tb_ahb.sv : AHB-Lite master and register access tasks
// ============================================================================

module nsd_tb_ahb
  import nsd_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int HANG_CYCLES = 400;

  // ==========================================================================
  // Bus state
  // ==========================================================================

  int          accesses;
  int          protocol_errors;
  int          last_waits;
  int          idle_checks;
  int          idle_errors;
  bit          trace;
  bit          data_phase_noise;

  // The bus ready is this slave's own, except while another slave holds the
  // bus in a data phase with wait states (other_wait).
  bit          other_wait;

  assign hready = hreadyout & !other_wait;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize  = HSIZE_WORD;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = '0;

    accesses         = 0;
    protocol_errors  = 0;
    last_waits       = 0;
    idle_checks      = 0;
    idle_errors      = 0;
    trace            = $test$plusargs("trace_ahb");
    data_phase_noise = 1'b0;
    other_wait       = 1'b0;
  end

  function automatic void problem(string text);
    protocol_errors++;
    $display("[%0t] AHB: %s", $time, text);
  endfunction

  // ==========================================================================
  // Idle bus checks
  // ==========================================================================

  // IDLE and BUSY transfers must get a zero-wait OKAY. The monitor follows
  // the bus rather than the task, and looks at the falling edge, where the
  // values for the next rising edge are settled on both sides.
  bit data_phase;

  always @(negedge hclk) begin
    if (!hresetn) begin
      data_phase = 1'b0;
    end else begin
      if (data_phase) begin
        if (hreadyout)
          data_phase = 1'b0;
      end else begin
        idle_checks++;
        if (!hreadyout || hresp) begin
          idle_errors++;
          if (idle_errors <= 10)
            $display("[%0t] AHB: idle bus sees hreadyout %0b hresp %0b", $time, hreadyout,
                     hresp);
        end
      end
      if (hsel && htrans[1] && hready)
        data_phase = 1'b1;
    end
  end

  // ==========================================================================
  // Single transfer
  // ==========================================================================

  // Starts at the next hclk edge, or at once when the caller is already at
  // an edge (aligned), so that the address phase can meet the first edge
  // after a reset release.
  task automatic transfer(input  logic [11:0] address,
                          input  bit          write,
                          input  logic [2:0]  size,
                          input  logic [31:0] data,
                          output logic [31:0] read_data,
                          output int          response,
                          input  bit          aligned = 1'b0);
    if (!aligned)
      @(posedge hclk);
    accesses++;

    // address phase
    // Drives land 1 ns after the edge, as a master's output delay. Driven at
    // the edge itself, the simulator showed them to the slave at that edge.
    #1;
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= HTRANS_NONSEQ;
    hwrite <= write;
    hsize  <= size;
    hburst <= 3'($urandom_range(0, 7));
    @(posedge hclk);
    while (hresetn && !hready)
      @(posedge hclk);
    finish_transfer(address, write, data, read_data, response);
  endtask

  // The data phase starts at the edge that sampled the address phase. The bus
  // meanwhile carries random control, and with data_phase_noise a random
  // address, as a pipelined master would drive.
  task automatic finish_transfer(input  logic [11:0] address,
                                 input  bit          write,
                                 input  logic [31:0] data,
                                 output logic [31:0] read_data,
                                 output int          response);
    int  waits;
    bit  error_seen;
    bit  done;

    #1;
    hwdata <= write ? data : 32'($urandom);
    htrans <= ($urandom_range(0, 3) == 0) ? HTRANS_BUSY : HTRANS_IDLE;
    hsel   <= ($urandom_range(0, 1) == 1);
    if (data_phase_noise) begin
      haddr  <= 12'($urandom);
      hwrite <= 1'($urandom);
      hsize  <= 3'($urandom);
    end
    waits      = 0;
    error_seen = 1'b0;
    done       = 1'b0;
    response   = RESP_HANG;
    read_data  = 'x;
    if (!hresetn) begin
      response = RESP_ABORT;
      done     = 1'b1;
    end

    while (!done) begin
      @(posedge hclk);
      if (trace)
        $display("[%0t] AHB 0x%03h %s: hreadyout %0b hresp %0b hrdata %08h", $time, address,
                 write ? "write" : "read", hreadyout, hresp, hrdata);
      if (!hresetn) begin
        response = RESP_ABORT;
        done     = 1'b1;
      end else if (hreadyout) begin
        done = 1'b1;
        if (hresp) begin
          response = RESP_ERROR;
          if (!error_seen)
            problem($sformatf("ERROR at 0x%03h completed in one cycle", address));
        end else begin
          response  = RESP_OKAY;
          read_data = hrdata;
          if (error_seen)
            problem($sformatf("ERROR at 0x%03h dropped hresp in its second cycle", address));
        end
      end else begin
        waits++;
        if (hresp)
          error_seen = 1'b1;
        else if (error_seen)
          problem($sformatf("ERROR at 0x%03h held hreadyout low after its first cycle", address));
        if (waits > HANG_CYCLES) begin
          problem($sformatf("access to 0x%03h hangs", address));
          done = 1'b1;
        end
      end
    end

    // back to idle
    #1;
    hsel   <= 1'b0;
    htrans <= HTRANS_IDLE;
    last_waits = waits;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int response);
    logic [31:0] unused;
    transfer(address, 1'b1, HSIZE_WORD, data, unused, response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    transfer(address, 1'b0, HSIZE_WORD, '0, data, response);
  endtask

  // sub-word write in byte lanes
  task automatic write_part(input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output int response);
    logic [31:0] unused;
    transfer(address, 1'b1, size, data, unused, response);
  endtask

  // A write to another slave (hsel low) whose data phase that slave stretches
  // by some wait states, with this slave's write waiting on the address bus
  // meanwhile. This slave must ignore the first and take the second only at
  // the edge where hready is high.
  task automatic write_behind_other(input  logic [11:0] other_address,
                                    input  logic [31:0] other_data,
                                    input  int          other_waits,
                                    input  logic [11:0] address,
                                    input  logic [31:0] data,
                                    output int          response);
    logic [31:0] unused;

    @(posedge hclk);
    accesses++;

    // other slave address phase
    #1;
    hsel   <= 1'b0;
    haddr  <= other_address;
    htrans <= HTRANS_NONSEQ;
    hwrite <= 1'b1;
    hsize  <= HSIZE_WORD;
    @(posedge hclk);

    // data phase under wait states
    #1;
    other_wait <= 1'b1;
    hwdata     <= other_data;
    hsel       <= 1'b1;
    haddr      <= address;
    repeat (other_waits)
      @(posedge hclk);
    #1;
    other_wait <= 1'b0;
    @(posedge hclk);
    while (hresetn && !hready)
      @(posedge hclk);
    finish_transfer(address, 1'b1, data, unused, response);
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
