# ============================================================================
# guarana_nsd.toml : sign-off configuration of guarana_nsd
# ============================================================================

include = ["signoff/guarana_nsd.limits.toml", "signoff/guarana_nsd.power.toml"]
design  = "design.json"

[files]
synth = "build/guarana_nsd/1_synth.v"
odb   = "build/guarana_nsd/6_final.odb"
gds   = "build/guarana_nsd/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- ports

# AHB reset, timed as an AHB input
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 10.0]

# Drivers and loads of every port; scan ports and every port in shift mode
# take the tightest functional budget of their clock
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 5.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 5.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ---------------------------------------------------------------- macros

# Run-time copies of the kit's LEFs, with an antenna gate area on each input
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*/u_ram/addr0*", "*/u_ram/addr1*", "*/u_ram/wmask0*"]
reason = "the kit's 0.04 ns slew limit on the SRAM address and mask inputs is met by no cell at the slow corner; they are held to the SDC's design-wide limit"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the enable gates take test_mode at the floorplan"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "dump_data[70]", "dump_data[71]"]
reason = "the specification ignores the AHB burst and protection signals and dump word bits 71:70, and a register slave treats sequential and non-sequential transfers alike"

# ---------------------------------------------------------------- clock domain crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.irq_level", "u_handshake.acknowledge_q", "u_handshake.host_request_q"]
reason = "the interrupt level and the register handshake's request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_ahb.u_core_ready_sync.stage1_q"]
reason = "the AHB side samples the core reset as a level in a two-stage synchronizer on hclk, so that the slave and the handshake see it change at one edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1_q", "u_rst_sync.stage2_q"]
reason = "the core reset is asserted asynchronously and released through the core's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake.held_write_data_q", "u_handshake.held_write_q",
          "u_handshake.held_strobe_q", "u_handshake.held_address_q"]
reason = "request words held on the AHB side and taken in the core domain only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake.host_error", "u_handshake.host_read_data"]
reason = "response words held in the core domain and taken on the AHB side only after the synchronized acknowledge"
