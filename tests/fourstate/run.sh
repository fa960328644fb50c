#!/bin/sh
# ==============================================================================
# run.sh    Four-state reset simulation of odell_dsq in Icarus
# ==============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FOURSTATE_OUT:-$root/build/tb/fourstate}
file_list=${FOURSTATE_FILES:-$root/rtl/files.f}
mkdir -p "$out"

# RTL paths in the list are relative to the project root
sources=""
for file in $(grep -v '^\s*#' "$file_list"); do
  case "$file" in
    /*) sources="$sources $file" ;;
    *)  sources="$sources $root/$file" ;;
  esac
done

if ! iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" $sources \
     "$root/rtl/macro/fakeregfile_64x64.v" "$root/tests/fourstate/fourstate_tb.sv" > "$out/build.log" 2>&1; then
  echo "FOURSTATE FAIL: build failed, see $out/build.log"
  exit 1
fi

# Resets low from time 0, then resets that fall before the first CK edge
status=0
for variant in time_zero reset_edge; do
  plusarg=""
  [ "$variant" = reset_edge ] && plusarg="+reset_edge"
  timeout 600 vvp -n "$out/fourstate.vvp" $plusarg > "$out/run_$variant.log" 2>&1
  run_status=$?
  verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/run_$variant.log" | tail -n 1)
  if [ $run_status -ne 0 ] || [ -z "$verdict" ]; then
    echo "FOURSTATE FAIL: $variant simulation ended without a verdict (exit $run_status), see $out/run_$variant.log"
    status=1
    continue
  fi
  grep -E '^FOURSTATE FAIL' "$out/run_$variant.log" | sed "s/^FOURSTATE FAIL:/FOURSTATE FAIL: $variant,/"
  case "$verdict" in
    "FOURSTATE PASS"*) echo "$verdict" | sed "s/^FOURSTATE PASS:/FOURSTATE PASS: $variant,/" ;;
    *) status=1 ;;
  esac
done
exit $status
