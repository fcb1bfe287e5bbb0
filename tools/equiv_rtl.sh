#!/usr/bin/env bash
# tools/equiv_rtl.sh MODULE GOLDEN.v CANDIDATE.v DIR [SOURCE.v..]
# proves two texts of one module on clk and rst equal, with LIB_SLOW, DONT_USE and THREADS
# from make; the other sources give the modules that it instantiates
set -euo pipefail

module=$1
golden=$(realpath "$2")
candidate=$(realpath "$3")
work=$4
shift 4
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done
template=$(realpath tools/equiv.yaml.in)

if [ -z "${LIB_SLOW:-}" ]; then
  echo "LIB_SLOW is not set" >&2
  exit 1
fi
libs=()
for lib in $LIB_SLOW; do
  libs+=(--lib "$lib")
done
dont_use=()
for pattern in ${DONT_USE:-}; do
  dont_use+=(--dont-use "$pattern")
done
lib_list=$(echo $LIB_SLOW | sed "s/[^ ]*/'&'/g; s/ /, /g")

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# Each text is synthesized alone and its netlist is proved against the other's reference, so
# the claim holds both ways. The checker wants its inputs one folder below where it runs.
prove() {
  local name=$1 reference=$2 netlist=$3
  local folder=$work/$name
  mkdir -p "$folder/in"

  gatesyn ref --threads "${THREADS:-4}" --top "$module" -o "$folder/in/ref.v" "$reference" "${sources[@]}" \
    > "$folder/ref.log" 2>&1 || { tail -5 "$folder/ref.log"; return 1; }
  gatesyn --top "$module" "${libs[@]}" "${dont_use[@]}" --same-polarity --registers keep \
    --threads "${THREADS:-4}" --stages "$folder/in/stages" -o "$folder/in/net.v" "$netlist" "${sources[@]}" \
    > "$folder/synth.log" 2>&1 || { tail -5 "$folder/synth.log"; return 1; }

  sed -e "s|@TOP@|$module|g" -e "s|@CLOCKS@|'clk'|" -e "s|@RESET@|rst: 1|" -e "s|@CONSTANTS@||" \
    -e "s|@THREADS@|${THREADS:-4}|" -e "s|@BUDGET@|900|" -e "s|@LIBS@|$lib_list|" \
    "$template" > "$folder/job.yaml"

  local status=0
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  echo "$name: $(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' "$folder/run.log" || echo "no verdict, exit $status")"
  return $status
}

result=0
prove candidate "$golden" "$candidate" || result=1
prove golden "$candidate" "$golden" || result=1
exit $result
