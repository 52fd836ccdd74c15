#!/usr/bin/env bash
# ============================================================================
# flow_stage.sh    Rerun a flow stage only when its inputs change
# ============================================================================

set -euo pipefail

stage=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
shift
command=$*

stamps=${FLOW_STAMPS:?FLOW_STAMPS is not set}
mkdir -p "$stamps"

# The stamp holds a digest of the command and of the content of every input,
# not of dates, because the checkout is laid anew between sessions. Paths
# under the checkout are hashed relative to it, in the command and in the
# list of inputs, so that a build folder serves a checkout in another place.
listing=$(sha256sum "${inputs[@]}")
digest=$( {
  printf '%s\n' "${command//$PWD/.}"
  printf '%s\n' "${listing//$PWD/.}"
} | sha256sum | cut -d' ' -f1)

# Each stage that runs is logged with the checkout's commit (marked +dirty
# with uncommitted changes) and its times, so that a build resumed across
# sessions says which stages ran when and at which commit. The log is
# outside the digest.
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
[[ -z $(git status --porcelain --untracked-files=no 2>/dev/null) ]] || commit+="+dirty"
history=$stamps/history.tsv
[[ -f $history ]] || printf 'stage\tcommit\tstart_utc\tend_utc\tseconds\tresult\n' > "$history"

if [[ -e $output && -f $stamps/$stage.sha && $(<"$stamps/$stage.sha") == "$digest" ]]; then
  echo "flow: $stage is up to date"
  exit 0
fi

rm -f "$stamps/$stage.sha"
echo "flow: running $stage"
start=$(date +%s)
status=0
bash -o pipefail -c "$command" || status=$?
[[ $status -ne 0 || -e $output ]] || { echo "flow: $stage left no $output" >&2; status=1; }
end=$(date +%s)
printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$stage" "$commit" "$(date -u -d @"$start" +%FT%TZ)" \
  "$(date -u -d @"$end" +%FT%TZ)" $(( end - start )) "$([[ $status -eq 0 ]] && echo ran || echo "failed ($status)")" >> "$history"
[[ $status -eq 0 ]] || exit "$status"
echo $(( end - start )) > "$stamps/$stage.seconds"
echo "$digest" > "$stamps/$stage.sha"
