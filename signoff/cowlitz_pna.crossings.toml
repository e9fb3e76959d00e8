# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_clock_mux.u_dead_reset_a.stage1", "u_clock_mux.u_dead_reset_a.stage2", "u_clock_mux.u_dead_reset_b.stage1", "u_clock_mux.u_dead_reset_b.stage2"]
reason = "rst_n is released through two flops on core_clk, and with presetn through two flops on each sample clock for the enable synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_clock_mux.u_divider_reset_a.stage1", "u_clock_mux.u_divider_reset_a.stage2", "u_clock_mux.u_divider_reset_b.stage1", "u_clock_mux.u_divider_reset_b.stage2", "u_clock_mux.u_dead_reset_a.stage1", "u_clock_mux.u_dead_reset_a.stage2", "u_clock_mux.u_dead_reset_b.stage1", "u_clock_mux.u_dead_reset_b.stage2"]
reason = "presetn is released through two flops on pclk, and on each sample clock for the dividers and, with rst_n, for the enable synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_clock_mux.alive_a", "u_clock_mux.alive_b"]
to = ["u_clock_mux.u_dead_reset_a.stage1", "u_clock_mux.u_dead_reset_a.stage2", "u_clock_mux.u_dead_reset_b.stage1", "u_clock_mux.u_dead_reset_b.stage2"]
reason = "a dead source holds its enable synchronizer clear through a reset synchronizer on that source"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2"]
to = ["u_apb_regs.u_arm_sync.stage1", "u_apb_regs.u_arm_sync.q"]
reason = "the handshake reset is armed through two flops on core_clk"

# HANDSHAKE RESET
[[crossing]]
scheme = "other"
from = ["u_apb_reset_sync.stage2"]
to = ["u_apb_regs.done_pending", "u_apb_regs.dropped_pending"]
reason = "An event flag whose readout-done or record-dropped pulse meets the release of presetn can be set or stay clear. It is read into a snapshot only after the arming synchronizer has passed the release, so it has settled by then (Cowlitz-PNA specification, Resets)."

[[crossing]]
scheme = "other"
from = ["u_apb_reset_sync.stage2"]
to = ["u_apb_regs.link_ready", "u_apb_regs.u_request_sync.stage1", "u_apb_regs.u_request_sync.q", "u_apb_regs.request_seen_core", "u_apb_regs.done_toggle", "u_apb_regs.u_snapshot_ack_sync.stage1", "u_apb_regs.u_snapshot_ack_sync.q", "u_apb_regs.snapshot_toggle", "u_apb_regs.snapshot_started", "u_apb_regs.core_flags", "u_apb_regs.dropped", "u_apb_regs.records", "u_apb_regs.readout_records_copy", "u_apb_regs.gaps_a_copy", "u_apb_regs.gaps_b_copy", "u_apb_regs.core_events"]
reason = "presetn clears the core side of every handshake at once. Until the arming synchronizer on core_clk has passed its release, no request, snapshot or done flop can leave its reset value: each one moves only after link_ready, and the two synchronizers sample the request toggle and the snapshot acknowledge, which presetn clears as well (Cowlitz-PNA specification, Resets)."

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb_regs.sel_b", "u_apb_regs.access_command", "u_apb_regs.access_gain", "u_apb_regs.access_write", "u_apb_regs.access_addr", "u_apb_regs.access_wdata"]
reason = "The applied source and the access fields are cleared only while both resets are asserted. When rst_n is released first, presetn still holds MODE at source A and the access sequencer idle, so no switch can be applied, no access can start, and each flop's input equals its reset value (Cowlitz-PNA specification, Resets)."

# HANDSHAKE SYNCHRONIZERS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle", "u_apb_regs.done_toggle", "u_apb_regs.snapshot_toggle", "u_apb_regs.snapshot_seen"]
reason = "request, done and snapshot toggles of the APB handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl"]
to = ["u_apb_regs.u_collect_sync.stage1"]
reason = "CTRL.COLLECT synchronized to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb_regs.u_core_reset_sync.stage1"]
reason = "core reset state synchronized to pclk for STATUS.CORE_RESET"

# CLOCK MUX SYNCHRONIZERS
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.divider_a[2]", "u_clock_mux.divider_b[2]"]
reason = "divided sample clocks into the alive monitors on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_enable_sync_a.q[0]", "u_clock_mux.u_enable_sync_b.q[0]"]
to = ["u_clock_mux.u_ack_sync.stage1"]
reason = "mux enables synchronized to pclk as acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_enable_sync_b.q[0]"]
to = ["u_clock_mux.u_enable_sync_a.stage1"]
gated_by = ["u_apb_regs.sel_b", "u_clock_mux.alive_b"]
reason = "enable of source B, qualified by its alive flag, holds off the request of source A"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_enable_sync_a.q[0]"]
to = ["u_clock_mux.u_enable_sync_b.stage1"]
gated_by = ["u_apb_regs.sel_b", "u_clock_mux.alive_a"]
reason = "enable of source A, qualified by its alive flag, holds off the request of source B"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.alive_a", "u_clock_mux.alive_b"]
to = ["u_clock_mux.u_enable_sync_a.stage1", "u_clock_mux.u_enable_sync_b.stage1"]
gated_by = ["u_apb_regs.sel_b", "u_clock_mux.u_enable_sync_a.q[0]", "u_clock_mux.u_enable_sync_b.q[0]"]
reason = "alive flags into the falling-edge enable synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.sel_b"]
to = ["u_clock_mux.u_enable_sync_a.stage1", "u_clock_mux.u_enable_sync_b.stage1"]
gated_by = ["u_clock_mux.alive_a", "u_clock_mux.alive_b", "u_clock_mux.u_enable_sync_a.q[0]", "u_clock_mux.u_enable_sync_b.q[0]"]
reason = "applied source select into the falling-edge enable synchronizers"

# KILL GATES
[[crossing]]
scheme = "other"
from = ["u_clock_mux.alive_a", "u_clock_mux.alive_b"]
to = ["u_clock_mux.u_kill_a", "u_clock_mux.u_kill_b"]
reason = "The kill enable falls straight from the alive flag only after 8 pclk cycles without an edge of the divided clock, when the source has stopped. It rises only through the copy synchronized to the source's falling edge, inside the low phase of the gated clock, so the kill gate never cuts a pulse (Cowlitz-PNA specification, Clock-alive monitors)."

# TABLE ACCESS
[[crossing]]
scheme = "other"
from = ["u_apb_regs.access_gain", "u_apb_regs.access_write", "u_apb_regs.access_addr", "u_apb_regs.access_wdata"]
to = ["u_apb_regs.tbl_gain", "u_apb_regs.tbl_write", "u_apb_regs.tbl_addr", "u_apb_regs.tbl_wdata"]
reason = "The core's copy of the table fields follows the pclk fields while no table access runs and holds from the cycle in which one is taken. The pclk fields change only when an access starts, in the same pclk cycle as the request toggle, which passes two core_clk flops before the access is taken, so the copy that an access uses was loaded from settled fields (Cowlitz-PNA specification, Resets)."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.access_command", "u_apb_regs.access_wdata"]
gated_by = ["u_apb_regs.u_request_sync"]
reason = "access fields are held from the request toggle until the done toggle returns"

# STATUS SNAPSHOT AND READ DATA
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_flags", "u_apb_regs.core_events", "u_apb_regs.dropped", "u_apb_regs.records", "u_apb_regs.readout_records_copy", "u_apb_regs.gaps_a_copy", "u_apb_regs.gaps_b_copy"]
gated_by = ["u_apb_regs.u_snapshot_sync"]
reason = "snapshot copies are held until pclk has taken them and acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata"]
gated_by = ["u_apb_regs.u_done_sync"]
reason = "table read data is held from the done toggle until the next access"

# CONFIGURATION
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_nco_freq"]
gated_by = ["u_apb_regs.u_collect_sync"]
reason = "NCO_FREQ is loaded into the NCOs only by a collection start"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.gate", "u_apb_regs.cfg_level", "u_apb_regs.track", "u_apb_regs.cfg_max_gap"]
gated_by = ["u_apb_regs.u_collect_sync"]
reason = "configuration written only while collection is stopped, taken only for valid samples of a running collection"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl"]
to = ["u_gap_filler_a.*", "u_gap_filler_b.*"]
gated_by = ["u_apb_regs.u_collect_sync"]
reason = "CTRL.INTERP changes only while collection is stopped or in the write that stops it, whose record is abandoned"

[[crossing]]
scheme = "static"
from = ["u_apb_regs.cfg_period"]
to = ["u_slot_tracker.step_back", "u_slot_tracker.half_neg"]
reason = "PERIOD is written only while collection is stopped. The period constants are loaded every cycle but used only for valid samples, and each start clears the slot tracker (Cowlitz-PNA interface, Collection start and stop)."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.scale", "u_apb_regs.ctrl"]
to = ["u_apb_regs.cfg_scale", "u_apb_regs.cfg_pp_a_only"]
gated_by = ["u_apb_regs.u_collect_sync"]
reason = "SCALE and PP_A_ONLY are copied only by a collection start, which follows the synchronized COLLECT bit"
