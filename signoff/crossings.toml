# Clock-domain crossings

# Register port
# In capture the cfg side runs on clk_scan through the test clock mux, so these entries also cover clk_scan to clk_core.

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_request_q", "u_cfg_port.cross_go_q"]
to = ["u_cfg_port.u_request_sync.stage1_q"]
reason = "Access request and release levels of the cfg side, taken by two flops on clk_core that clear only on the core reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_taken_q", "u_cfg_port.cross_done_q"]
to = ["u_cfg_port.u_status_sync.stage1_q"]
reason = "Access taken and done levels of the core side, taken by two flops on the cfg side's clock that clear only on the cfg reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.irq_q"]
to = ["u_cfg_port.u_irq_sync.stage1_q"]
reason = "Registered interrupt level, taken by two flops on the cfg side's clock that drive cfg_irq."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.u_cfg_handshake.request", "u_cfg_port.u_cfg_handshake.acknowledge"]
to = ["u_cfg_port.u_core_handshake.u_peer_sync.stage1_q"]
reason = "Reset handshake levels of the cfg side, taken by two flops on clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.u_core_handshake.request", "u_cfg_port.u_core_handshake.acknowledge"]
to = ["u_cfg_port.u_cfg_handshake.u_peer_sync.stage1_q"]
reason = "Reset handshake levels of the core side, taken by two flops on the cfg side's clock."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_write_q", "u_cfg_port.hold_addr_q", "u_cfg_port.hold_wdata_q"]
to = ["u_cfg_port.acc_write", "u_cfg_port.acc_addr", "u_cfg_port.acc_wdata"]
reason = "The cfg side loads the access when it raises cross_request_q and not again until the core side has dropped taken and done. clk_core copies it only in the TAKEN state on the synchronized release (cross_go_q), which the cfg side raises only after the core side has reported taken."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.result_q"]
to = ["u_cfg_port.cfg_rdata"]
reason = "The core side writes the read data on acc_done together with cross_done_q and keeps it until the next access completes. The cfg side copies it only in the GO state on the synchronized done level."

# TX FIFO
# Each pointer synchronizer is cleared by its own side's reset and flush, and the flush is an OR of that side's handshake flops and the synchronized peer request.

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.u_fifo.write_gray_q"]
to = ["u_link_tx.u_fifo.u_write_pointer_sync.stage1_q"]
gated_by = ["u_link_tx.u_fifo.u_read_handshake.request", "u_link_tx.u_fifo.u_read_handshake.release_q", "u_link_tx.u_fifo.u_read_handshake.acknowledge", "u_link_tx.u_fifo.u_read_handshake.u_peer_sync.q[1]"]
reason = "Registered Gray write pointer from clk_core, taken by two flops on clk_link that the read side's flush clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.u_fifo.read_gray_q"]
to = ["u_link_tx.u_fifo.u_read_pointer_sync.stage1_q"]
gated_by = ["u_link_tx.u_fifo.u_write_handshake.request", "u_link_tx.u_fifo.u_write_handshake.release_q", "u_link_tx.u_fifo.u_write_handshake.acknowledge", "u_link_tx.u_fifo.u_write_handshake.u_peer_sync.q[1]"]
reason = "Registered Gray read pointer from clk_link, taken by two flops on clk_core that the write side's flush clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.u_fifo.u_write_handshake.request", "u_link_tx.u_fifo.u_write_handshake.acknowledge"]
to = ["u_link_tx.u_fifo.u_read_handshake.u_peer_sync.stage1_q"]
reason = "Reset handshake levels of the write side (clk_core), taken by two flops on clk_link."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.u_fifo.u_read_handshake.request", "u_link_tx.u_fifo.u_read_handshake.acknowledge"]
to = ["u_link_tx.u_fifo.u_write_handshake.u_peer_sync.stage1_q"]
reason = "Reset handshake levels of the read side (clk_link), taken by two flops on clk_core."

# RX FIFO

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.write_gray_q"]
to = ["u_link_rx.u_fifo.u_write_pointer_sync.stage1_q"]
gated_by = ["u_link_rx.u_fifo.u_read_handshake.request", "u_link_rx.u_fifo.u_read_handshake.release_q", "u_link_rx.u_fifo.u_read_handshake.acknowledge", "u_link_rx.u_fifo.u_read_handshake.u_peer_sync.q[1]"]
reason = "Registered Gray write pointer from clk_link, taken by two flops on clk_core that the read side's flush clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.read_gray_q"]
to = ["u_link_rx.u_fifo.u_read_pointer_sync.stage1_q"]
gated_by = ["u_link_rx.u_fifo.u_write_handshake.request", "u_link_rx.u_fifo.u_write_handshake.release_q", "u_link_rx.u_fifo.u_write_handshake.acknowledge", "u_link_rx.u_fifo.u_write_handshake.u_peer_sync.q[1]"]
reason = "Registered Gray read pointer from clk_core, taken by two flops on clk_link that the write side's flush clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.u_write_handshake.request", "u_link_rx.u_fifo.u_write_handshake.acknowledge"]
to = ["u_link_rx.u_fifo.u_read_handshake.u_peer_sync.stage1_q"]
reason = "Reset handshake levels of the write side (clk_link), taken by two flops on clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.u_read_handshake.request", "u_link_rx.u_fifo.u_read_handshake.acknowledge"]
to = ["u_link_rx.u_fifo.u_write_handshake.u_peer_sync.stage1_q"]
reason = "Reset handshake levels of the read side (clk_core), taken by two flops on clk_link."

# ITP

[[crossing]]
scheme = "synchroniser"
from = ["u_itp_rx.toggle_q"]
to = ["u_itp_rx.u_toggle_sync.stage1_q"]
stages = 3
reason = "Bus interval toggle, taken by three flops on clk_core, so that a toggle cleared by a link reset arrives no earlier than the handshake request that raises link_down."

[[crossing]]
scheme = "qualified"
from = ["u_itp_rx.number_q", "u_itp_rx.length_q", "u_itp_rx.delta_q"]
to = ["u_itp_rx.bi_number", "u_itp_rx.bi_length", "u_itp_rx.bi_delta"]
reason = "Written on the clk_link edge that flips toggle_q and held until the next good ITP. clk_core copies them only in the cycle that the synchronized toggle differs from its own copy, and not while the RX FIFO is flushing."

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_sync_core.stage1_q", "u_rst_sync_core.stage2_q"]
reason = "The pin clears both flops asynchronously and is released through them on clk_core. The scan bypass mux is held on stage2_q by scan_mode in func."

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_rst_sync_link.stage1_q", "u_rst_sync_link.stage2_q"]
reason = "The pin clears both flops asynchronously and is released through them on clk_link. The scan bypass mux is held on stage2_q by scan_mode in func."

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_sync_cfg.stage1_q", "u_rst_sync_cfg.stage2_q"]
reason = "The pin clears both flops asynchronously and is released through them on clk_cfg. The scan bypass mux is held on stage2_q by scan_mode in func."

# OCC

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_core.trigger_q", "u_occ_link.trigger_q"]
to = ["u_occ_core.u_trigger_sync.stage1_q", "u_occ_link.u_trigger_sync.stage1_q"]
reason = "Capture trigger from clk_scan, taken by two flops on the OCC's fast clock that scan_mode 0 clears."

[[crossing]]
scheme = "qualified"
from = ["u_occ_core.ctrl_enable_q", "u_occ_link.ctrl_enable_q"]
to = ["u_occ_core.pulse_enable_q", "u_occ_link.pulse_enable_q"]
reason = "The enable bit shifts only while scan_en is 1. The gate enable flop reads it only in the cycle after the synchronized trigger rises, and the trigger rises a clk_scan edge after scan_en falls."

# The pulse counter is cleared rather than held when the trigger is absent, so the tool cannot see an enable and takes it on the reason.
# Shift times scan_en, so the crossing shows there too.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["u_occ_core.ctrl_enable_q", "u_occ_core.ctrl_so", "u_occ_link.ctrl_enable_q", "u_occ_link.ctrl_so"]
to = ["u_occ_core.pulse_count_q", "u_occ_link.pulse_count_q"]
reason = "pulse_count_q takes the enable and double bits only in the cycle after the synchronized trigger rises and is 0 in every other cycle. Both bits shift only while scan_en is 1, the trigger rises a clk_scan edge after scan_en falls and is cleared when it rises, so the bits are stable whenever the counter reads them."

# Test mode
# These are the chain ends of the current stitch; make signoff renews them from the chain description.

[[crossing]]
scheme = "other"
# chain ends: generated by scripts/chain_ends.py from the chain description; do not edit
from = [
  "u_pk_ingress.queue[55]",
  "u_pk_ingress.queue[18]",
  "u_pk_ingress.ctx_used[11]",
  "u_bank_array.gen_bank[0].u_bank.ce_n_q",
  "u_bank_array.gen_bank[1].u_bank.row_n_q[7]",
  "u_bank_array.gen_bank[4].u_bank.row_n_q[1]",
  "u_bank_array.gen_bank[5].u_bank.row_n_q[6]",
  "u_pk_ingress.lookup_maxp[7]",
  "u_bank_array.gen_bank[8].u_bank.we_n_q",
  "u_retry_queue.rec_free[27]",
  "u_bank_array.gen_bank[13].u_bank.we_n_q",
  "u_bank_array.gen_bank[13].u_bank.row_n_q[7]",
  "u_bank_array.egb_rtag[6]",
  "u_link_tx.taken_gray_q[6]",
  "u_cfg_port.u_cfg_handshake.u_peer_sync.q[1]",
]
# end of chain ends
to = ["scan_out"]
reason = "Last flops of chains 1 to 15, none of them a synchronizer stage. scan_out carries no function in func. In capture the tester strobes it only after scan_en has risen and every chain runs on clk_scan, so no capture pulse lands on a strobe."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_tx.taken_gray_q"]
to = ["u_link_tx.u_taken_sync.stage1_q"]
reason = "Registered Gray count of the TX FIFO words taken at lnk_tx, from clk_link, taken by two flops on clk_core that clear only on the core reset. It steps by one; its one jump, to 0 after a flush, comes while tx_engine ignores it."
