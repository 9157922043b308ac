# Echo canceller sign-off settings shared by every release

patience = 3

# Functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Transmit history
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Scan ports in the functional mode, where the specification gives no budget. The chip holds them
# still in that mode, so half a cycle of the sample clock is set aside for each.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_trans[0]", "ahb_wdata[31]", "ahb_wdata[30]", "ahb_wdata[29]", "ahb_wdata[28]", "ahb_wdata[27]", "ahb_wdata[26]", "ahb_wdata[25]", "ahb_wdata[24]", "ahb_wdata[23]", "ahb_wdata[22]", "ahb_wdata[21]"]
reason = "bursts are taken as single transfers, protection and locking have no meaning for a register slave, NONSEQ and SEQ are taken alike, and no register has a field above bit 20"

# Handshakes and status flags between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_transfer.commit_request", "u_control.u_config_transfer.commit_acknowledge", "u_control.u_config_transfer.snapshot_request", "u_control.u_config_transfer.snapshot_acknowledge", "u_control.u_config_transfer.configured"]
reason = "each request, acknowledge and the CONFIGURED flag crosses through its own two-flop synchronizer"

# Reset status
[[crossing]]
scheme = "reset"
from = ["reset_port"]
reason = "the registered dsp reset reaches the hclk side only through the DSP_RESET status synchronizer"

# Configuration into the dsp_clk domain
[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_transfer.transfer_control", "u_control.u_config_transfer.transfer_delay", "u_control.u_config_transfer.transfer_gains", "u_control.u_config_transfer.transfer_amplitude", "u_control.u_config_transfer.transfer_tap_load"]
reason = "the transfer register is written only while no commit handshake is open and is applied at a frame boundary after the synchronized request rises"

# Records and snapshot into the hclk domain
[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_transfer.commit_frame_record", "u_control.u_config_transfer.commit_refused_record", "u_control.u_config_transfer.hold_state", "u_control.u_config_transfer.hold_frame"]
reason = "each record and the snapshot hold register are written only at a take, at the edge that raises the acknowledge, at least two hclk periods before the first hclk edge that can take them, and are not written again until the request has fallen; after a dsp reset no take comes before cycle 16, when an acknowledge cut short by the reset has completed its handshake or left the hclk synchronizer"
