BUILD ?= build
REGISTERS_BUILD = $(BUILD)/unit_registers
REGISTERS_FILES = tests/unit/registers/files.f
REGISTERS_SIM = poppy sim --threads 1 --build-threads 4 --timescale 1ps/1fs
REGISTERS_SEEDS ?= 1 2 3
REGISTERS_PASSED = '^registers: [0-9]+ passed, 0 failed$$'
REGISTERS_FAILED = '^registers: [0-9]+ passed, [1-9][0-9]* failed$$'
REGISTERS_COMMA := ,

.PHONY: unit-registers unit-registers-negative unit-registers-broken-held-words unit-registers-broken-start \
  unit-registers-broken-restart-delay unit-registers-broken-lambda-reset unit-registers-broken-refuse \
  unit-registers-broken-starting unit-registers-broken-quiet unit-registers-broken-acknowledge \
  unit-registers-broken-early-acknowledge unit-registers-broken-held-address unit-registers-broken-far-acknowledge

# $(call registers_run,NAME,SEED,OPTIONS) runs the bench once and passes on a zero exit and a clean summary only
registers_run = $(REGISTERS_SIM) -f $(REGISTERS_FILES) --top registers_tb --seed $(2) $(3) \
    > $(REGISTERS_BUILD)/$(1).log 2>&1 || { tail -n 20 $(REGISTERS_BUILD)/$(1).log; exit 1; }; \
  grep -E '^registers: ' $(REGISTERS_BUILD)/$(1).log; \
  grep -Eq $(REGISTERS_PASSED) $(REGISTERS_BUILD)/$(1).log

# BENCH
# Three phase relations of the nominal clocks, an obs clock off its ratio so that the phase drifts, three
# bands, far resets of eight cycles to show the margin below the minimum lengths, and pclk at 2 GHz with
# presetn still held for 40 ns. At the nominal clocks both far sides take the held words and answer
# within one pclk cycle, which hides a word or an acknowledge that changes too early.
unit-registers:
	mkdir -p $(REGISTERS_BUILD)
	for seed in $(REGISTERS_SEEDS); do \
	  $(call registers_run,seed$$seed,$$seed,) || exit 1; \
	done
	$(call registers_run,drift,7,+obs_period_ps=1337)
	$(call registers_run,bands3,4,-G NUM_BANDS=3)
	$(call registers_run,short_resets,5,+short_resets)
	$(call registers_run,fast_pclk,6,+pclk_period_ps=500 +p_reset_cycles=80)

# BROKEN COPIES
# $(call registers_broken,CASE,FILE,SED,MESSAGE,OPTIONS) runs the bench with FILE changed by SED. The case
# passes only if the edit took, the bench ran to its summary with failures, and MESSAGE is among them.
registers_broken = mkdir -p $(REGISTERS_BUILD)/$(1) \
  && sed $(3) $(2) > $(REGISTERS_BUILD)/$(1)/$(notdir $(2)) \
  && ! cmp -s $(2) $(REGISTERS_BUILD)/$(1)/$(notdir $(2)) \
  && sed 's\#^$(2)$$\#$(REGISTERS_BUILD)/$(1)/$(notdir $(2))\#' $(REGISTERS_FILES) > $(REGISTERS_BUILD)/$(1)/files.f \
  && ! $(REGISTERS_SIM) -f $(REGISTERS_BUILD)/$(1)/files.f --top registers_tb --seed 1 $(5) \
       > $(REGISTERS_BUILD)/$(1)/test.log 2>&1 \
  && grep -E $(REGISTERS_FAILED) $(REGISTERS_BUILD)/$(1)/test.log \
  && grep -q $(4) $(REGISTERS_BUILD)/$(1)/test.log \
  && echo "$(1): caught"

unit-registers-negative: unit-registers-broken-held-words unit-registers-broken-start \
  unit-registers-broken-restart-delay unit-registers-broken-lambda-reset unit-registers-broken-refuse \
  unit-registers-broken-starting unit-registers-broken-quiet unit-registers-broken-acknowledge \
  unit-registers-broken-early-acknowledge unit-registers-broken-held-address unit-registers-broken-far-acknowledge

# held access words cleared at once by the pclk reset
unit-registers-broken-held-words:
	$(call registers_broken,$@,rtl/apb_regs.sv,-e "0$(REGISTERS_COMMA)/always_ff @(posedge pclk) begin/s//always_ff @(posedge pclk or negedge prst_n) begin/" \
	  -e "s/if (tx_start || obs_start) begin/if (!prst_n || tx_start || obs_start) begin/" \
	  -e "s/<= apb_addr\[10:0\];/<= prst_n ? apb_addr[10:0] : 11'd0;/" \
	  -e "s/<= apb_wdata;/<= prst_n ? apb_wdata : 32'd0;/",'phantom tx request',)

# a start window shorter than the request synchronizer, with far resets too short for pclk to see at once
unit-registers-broken-start:
	$(call registers_broken,$@,rtl/handshake_target.sv,"s/START_CYCLES = 64/START_CYCLES = 2/",'error after the access took effect',+short_resets)

# obs restart three cycles after the synchronized toggle
unit-registers-broken-restart-delay:
	$(call registers_broken,$@,rtl/obs_link.sv,"s/obs_restart <= restart_delay\[2\];/obs_restart <= restart_delay[1];/",'obs restart on edge',)

# BAND_LAMBDA reset value 7
unit-registers-broken-lambda-reset:
	$(call registers_broken,$@,rtl/config_tx.sv,"s/LAMBDA_RESET = 4'd8/LAMBDA_RESET = 4'd7/",'BAND_LAMBDA at',)

# accesses to a domain in reset wait instead of ending with an error
unit-registers-broken-refuse:
	$(call registers_broken,$@,rtl/apb_regs.sv,"s/assign refuse = access .*/assign refuse = 1'b0;/",'an access during a held reset waited',)

# a far reset does not end the request in flight, so the far side takes it again after its start window
unit-registers-broken-starting:
	$(call registers_broken,$@,rtl/handshake_source.sv,"s/assign done = request .*/assign done = request \&\& acknowledge;/",'phantom tx request',)

# no quiet window between restarts
unit-registers-broken-quiet:
	$(call registers_broken,$@,rtl/obs_link.sv,"s/QUIET_CYCLES = 31/QUIET_CYCLES = 1/",'a sync in the quiet window restarted',)

# the tx side takes every change of the acknowledge toggle back to 0 as an acknowledge
unit-registers-broken-early-acknowledge:
	$(call registers_broken,$@,rtl/obs_link.sv,"s/assign acknowledge_arrived = .*/assign acknowledge_arrived = !acknowledge_delayed;/",'an acknowledge before the obs side placed the restart',)

# held address bit 7 cleared one pclk cycle after the access starts
unit-registers-broken-held-address:
	$(call registers_broken,$@,rtl/apb_regs.sv,"s/    if (tx_start || obs_start) begin/    held_address[7] <= 1'b0;\n&/",'never reached its block',+pclk_period_ps=500 +p_reset_cycles=80)

# a far side that acknowledges before its register block has answered
unit-registers-broken-far-acknowledge:
	$(call registers_broken,$@,rtl/handshake_target.sv,"s/end else if (busy) begin/& acknowledge <= 1'b1;/",'gave.*expected',+pclk_period_ps=500 +p_reset_cycles=80)

# an acknowledge that copies the restart toggle, which an obs reset can leave unchanged
unit-registers-broken-acknowledge:
	$(call registers_broken,$@,rtl/obs_link.sv,-e "s/acknowledge_toggle <= !acknowledge_toggle;/acknowledge_toggle <= restart_seen;/" \
	  -e "s/assign acknowledge_arrived = .*/assign acknowledge_arrived = acknowledge_delayed != acknowledge_seen \&\& acknowledge_delayed == restart_toggle;/",'an obs restart was never acknowledged',)
