# UHD DERIVATIVE: FORMAL
# Proofs on the copies that uhd-rtl makes.
FORMAL_IDLE_DIR = build/occ_uhd/formal_idle

# The sign-off's mutant check leaves one mutant of the backward projector alive (its clear request
# computed as if frame_start were low). The task prove shows that in every reachable state with
# frame_start high both projectors are in IDLE with row limits of 0, and that the mutant's clear request
# equals the level's in every cycle. It runs on frame control, both projectors and the classifier's row
# start, with the end of each projector row left free, and takes as given that the class stream
# completes a row only while fewer rows are complete than the classifier has started. The task stream
# proves that on the classifier, the forward checker and the output buffer, and takes as given that a
# frame pair starts only with every started row complete, which the task prove shows. Each of the two
# assumptions restricts only the inputs of its own cycle, so the two proofs hold together. The tasks
# forward, inverted and ends put a checker row limit from the forward projector alone, a clear request
# with frame_start inverted and a last-of-row mark on every beat in place of the level's logic, and must
# fail. The task cover shows frame pairs that complete rows, and the task reach, which must fail too,
# shows beats leaving the class stream. Both proofs model the kit's clock gate in gate_cell.sv.
.PHONY: uhd-formal-idle
uhd-formal-idle: uhd-rtl
	@rm -rf $(FORMAL_IDLE_DIR)
	bash formal/projector_idle/idle_prepare.sh $(UHD_COPY_DIR)/rtl $(FORMAL_IDLE_DIR)
	cd $(FORMAL_IDLE_DIR) && sby -j 4 -f idle.sby prove cover forward inverted stream reach ends
