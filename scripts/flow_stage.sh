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

if [[ -e $output && -f $stamps/$stage.sha && $(<"$stamps/$stage.sha") == "$digest" ]]; then
  echo "flow: $stage is up to date"
  exit 0
fi

rm -f "$stamps/$stage.sha"
echo "flow: running $stage"
start=$(date +%s)
bash -o pipefail -c "$command"
if [[ ! -e $output ]]; then
  echo "flow: $stage left no $output" >&2
  exit 1
fi
echo $(( $(date +%s) - start )) > "$stamps/$stage.seconds"
echo "$digest" > "$stamps/$stage.sha"
