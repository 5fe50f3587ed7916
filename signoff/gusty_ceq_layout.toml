[vars]
build = "build/gusty_ceq"

[files]
synth = "$build/synth.v"
def = "$build/gusty_ceq.def"
gds = "$build/gusty_ceq.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"
from_ns = "full_rate_start_ns"  # the peak-power workload: first output beat at full rate with the engine sweeping
to_ns = "full_rate_end_ns"      # last such beat

[[allow]]
what = "unread_input"
names = ["s_axis_noise_tdata"]
reason = "the correlation takes only the sign of each noise component, bits 7 and 15"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets as static levels through capture"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode", "bist_start"]
to = ["u_bist_sync.stage1"]
reason = "asynchronous test inputs, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["status_core", "u_config_cdc.acknowledge", "u_config_cdc.request"]
reason = "the configuration handshake and the status levels, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func", "bist"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.transfer_mu", "u_config_cdc.transfer_m", "u_config_cdc.transfer_hold", "u_config_cdc.transfer_delay", "u_config_cdc.transfer_clear"]
reason = "the transfer register changes only while the acknowledge is low, and the core takes it once the acknowledge has passed its synchronizer and one more stage"

[[extra_bench]]
top = "gusty_ceq_gate_tb"
files = ["tb/ceq_ref_pkg.sv", "tb/gusty_ceq_gate_tb.sv"]
plusargs = [
  "+test=boundary",
  "+test=sweep",
  "+test=gaps +seed=2",
  "+test=framing +seed=4",
  "+test=reset_core +seed=5",
  "+test=reset_both +seed=7",
  "+test=reset_ring +seed=3",
  "+test=bist +seed=6",
  "+test=ring_regs",
  "+test=tail",
]

[[fault]]
patch = "tests/cases/faults/port_b_test_data_bit5_low.patch"  # port B's test write data, bit 5 stuck at 0
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/port_b_test_data_bit18_high.patch"  # port B's test write data, bit 18 stuck at 1
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/port_b_test_write_enable_low.patch"  # port B's test write enable stuck low
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/port_b_test_address_bit7_high.patch"  # port B's test address, bit 7 stuck at 1
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/port_b_read_data_bit27_low.patch"  # port B's read data, bit 27 stuck at 0
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/port_b_read_data_late.patch"  # port B's read data register loaded one cycle late
fails = "bench:run/test=ring,bist"

# release 3.0's memory-test faults, of which release 2.1's test catches only port A's stuck write enable
[[fault]]
patch = "tests/cases/faults/port_b_test_write_enable_high.patch"  # port B's test write enable stuck at 1
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/port_a_test_write_enable_high.patch"  # port A's test write enable stuck at 1
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/port_a_read_bit12_flips_during_port_b_write.patch"  # port-A read disturbed by a port-B write
fails = "bench:run/test=ring,bist"

# the controller's step count at a mode exit with no test run
[[fault]]
patch = "tests/cases/faults/mbist_exit_from_ready_count_kept.patch"  # count not cleared when the mode falls in READY
fails = "bench:run/test=ring,bist"

[[fault]]
patch = "tests/cases/faults/mbist_exit_from_entry_count_kept.patch"  # count not cleared when the mode falls in ENTER
fails = "bench:run/test=ring,bist"
