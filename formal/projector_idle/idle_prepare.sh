#!/bin/bash
set -e
rtl=$1
out=$2
here=$(dirname "$0")
mkdir -p "$out"
cp "$rtl/occ_pkg.sv" "$rtl/clock_gate.sv" "$rtl/vec_upconv.sv" "$rtl/projector.sv" "$rtl/frame_ctrl.sv" "$out/"
cp "$rtl/rt_checker.sv" "$here/gate_cell.sv" "$here/idle_check.sv" "$here/stream_check.sv" "$here/idle.sby" "$out/"

# Classifier and output buffer without their own assertions, whose inputs are free here
sed '/LOCKSTEP CHECKS/,/^endmodule/{/assert property/d}' "$rtl/classifier.sv" > "$out/classifier.sv"
sed '/assert property/d' "$rtl/occ_out.sv" > "$out/occ_out.sv"
for name in classifier occ_out; do
  if cmp -s "$rtl/$name.sv" "$out/$name.sv" || grep -q 'assert property' "$out/$name.sv"; then
    echo "idle_prepare: the assertions of $name.sv are not where the proof expects them"
    exit 1
  fi
done

# Mutant of the clear request
# The frame_start branch leaves clear_req at its default, so the default line takes the value that
# the CLEAR state gives it. That is the clear request with frame_start read as 0 and every other
# register unchanged.
start=$(grep -n '^ *if (frame_start) begin$' "$out/projector.sv" | head -1 | cut -d: -f1)
[ -n "$start" ] || { echo "idle_prepare: the frame_start branch of the projector is missing"; exit 1; }
default=$((start - 2))
sed -n "${default}p" "$out/projector.sv" | grep -q '^ *clear_req <= 1'"'"'b0;$' \
  || { echo "idle_prepare: the clear request default is not where the proof expects it"; exit 1; }
set_line=$(grep -n '^ *clear_req <= 1'"'"'b1;$' "$out/projector.sv" | cut -d: -f1)
[ "$(echo "$set_line" | wc -w)" = 1 ] || { echo "idle_prepare: the clear request is set in more than one place"; exit 1; }
clear_when="(state == CLEAR) \&\& !clear_busy \&\& clear_wanted"
sed -e 's/^module projector$/module projector_mutant/' \
    -e "${default}s/clear_req <= 1'b0;/clear_req <= ${clear_when};/" \
    "$out/projector.sv" > "$out/projector_mutant.sv"

# Clear request with frame_start inverted
sed -e 's/^module projector$/module projector_mutant/' \
    -e "${default}s/clear_req <= 1'b0;/clear_req <= frame_start \&\& ${clear_when};/" \
    -e "${set_line}s/clear_req <= 1'b1;/clear_req <= 1'b0;/" \
    "$out/projector.sv" > "$out/projector_inverted.sv"

# Checker row limit from the forward projector alone
sed -e 's/checker_limit = 9.(minimum(projected_rows(fwd_prj_done, rows), projected_rows(bwd_prj_done, rows)));/checker_limit = 9'"'"'(projected_rows(fwd_prj_done, rows));/' \
    "$out/frame_ctrl.sv" > "$out/frame_ctrl_forward.sv"

# Every beat marked as the last of its row
sed -e 's/assign beat_row_last = pix_row_last;/assign beat_row_last = 1'"'"'b1;/' "$out/occ_out.sv" > "$out/occ_out_ends.sv"

for pair in projector:projector_mutant projector:projector_inverted frame_ctrl:frame_ctrl_forward occ_out:occ_out_ends; do
  original=${pair%%:*}
  changed=${pair##*:}
  if cmp -s <(sed 's/^module projector_mutant$/module projector/' "$out/$changed.sv") "$out/$original.sv"; then
    echo "idle_prepare: $changed.sv is unchanged"
    exit 1
  fi
done
