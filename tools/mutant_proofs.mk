# Proofs that mutants left by the bench change no port

PROOF_DIR ?= $(BUILD)/proofs

.PHONY: mutant-proofs

# rxerror_in without its reset: read only after a load that follows the reset
# request timer cleared to 1024 on a drop or completion: overwritten before the next read
# handshake_pid without its reset: read only while a handshake is pending, and loaded as one is set
# packet_done left clear on a handshake's first word: read only for a token or a split, which load it clear
# host engine's hot value on a skipped reset: the endpoint table takes it only with update_write, which is
# low there, so the proof wrapper shows it only then
# take_word without word_complete: a word loaded so is never written into the crossing (undecided so far,
# so it runs last)
mutant-proofs:
	tools/mutant_proof.sh $(PROOF_DIR)/rxerror_unreset utmi_port_proof tests/cases/mutant_rxerror_unreset.patch \
		tests/cases/utmi_port_proof.sv "['clk']" "{rst_n: 0}" "{scan_en: 0}"
	tools/mutant_proof.sh $(PROOF_DIR)/request_timer_clear link_init tests/cases/mutant_request_timer_clear.patch \
		- "['clk']" "{rst_n: 0}" "{}"
	tools/mutant_proof.sh $(PROOF_DIR)/handshake_unreset utmi_transmit tests/cases/mutant_handshake_unreset.patch \
		- "['clk']" "{rst_n: 0}" "{}"
	tools/mutant_proof.sh $(PROOF_DIR)/short_done utmi_receive tests/cases/mutant_short_done.patch \
		- "['clk']" "{rst_n: 0}" "{}"
	tools/mutant_proof.sh $(PROOF_DIR)/reset_skipped_hot host_engine_proof tests/cases/mutant_reset_skipped_hot.patch \
		tests/cases/host_engine_proof.sv "['clk']" "{rst_n: 0}" "{}"
	tools/mutant_proof.sh $(PROOF_DIR)/take_word link_write_proof tests/cases/mutant_take_word.patch \
		tests/cases/link_write_proof.sv "['link_rx_clk']" "{link_rst_n: 0}" "{scan_en: 0, test_mode: 0}"
