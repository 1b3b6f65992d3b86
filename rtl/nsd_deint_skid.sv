// ============================================================================
// nsd_deint_skid.sv : two-entry output skid buffer for soft symbols
// ============================================================================

module nsd_deint_skid (
  input  logic       clk,
  input  logic       rst_n,

  // from the column read
  input  logic       push_valid,
  input  logic [7:0] push_data,
  input  logic [4:0] push_channel,
  input  logic       push_first,
  input  logic       push_last,
  output logic       push_ready,

  // soft-symbol port
  output logic       sym_valid,
  output logic [7:0] sym_data,
  output logic [4:0] sym_channel,
  output logic       sym_first,
  output logic       sym_last,
  input  logic       sym_ready,

  output logic       busy
);

  // ---------------------------------------------------------------- declarations
  logic       spare_valid_q;
  logic [7:0] spare_data_q;
  logic [4:0] spare_channel_q;
  logic       spare_first_q;
  logic       spare_last_q;

  logic       push;
  logic       advance;
  logic       output_load;

  // ---------------------------------------------------------------- control
  // push_ready comes from the spare flag alone, and sym_ready reaches only the
  // load enables below.
  assign push_ready  = !spare_valid_q;
  assign push        = push_valid & push_ready;
  assign advance     = !sym_valid | sym_ready;
  assign output_load = advance & (spare_valid_q | push);
  assign busy        = sym_valid | spare_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid     <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (advance) begin
        sym_valid <= spare_valid_q | push;
      end
      if (advance) begin
        spare_valid_q <= 1'b0;
      end else if (push) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- output entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data    <= '0;
      sym_channel <= '0;
      sym_first   <= 1'b0;
      sym_last    <= 1'b0;
    end else if (output_load) begin
      sym_data    <= spare_valid_q ? spare_data_q    : push_data;
      sym_channel <= spare_valid_q ? spare_channel_q : push_channel;
      sym_first   <= spare_valid_q ? spare_first_q   : push_first;
      sym_last    <= spare_valid_q ? spare_last_q    : push_last;
    end
  end

  // ---------------------------------------------------------------- spare entry
  always_ff @(posedge clk) begin
    if (push) begin
      spare_data_q    <= push_data;
      spare_channel_q <= push_channel;
      spare_first_q   <= push_first;
      spare_last_q    <= push_last;
    end
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    no_overflow : assert (3'(sym_valid) + 3'(spare_valid_q) + 3'(push) - 3'(sym_valid & sym_ready) <= 3'd2);
    if (spare_valid_q) begin
      spare_behind_output : assert (sym_valid);
    end
  end

endmodule
