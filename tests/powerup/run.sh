#!/bin/sh
# ==============================================================================
# run.sh    Divider stop from random power-up states, Verilator
# ==============================================================================

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${POWERUP_OUT:-$root/build/tb/powerup}
file_list=${POWERUP_FILES:-$root/rtl/files.f}
starts=${POWERUP_STARTS:-2000}
jobs=$(nproc 2>/dev/null || echo 4)
[ "$jobs" -gt 8 ] && jobs=8
mkdir -p "$out"

# RTL paths in the list are relative to the project root
sources=""
for file in $(grep -v '^\s*#' "$file_list"); do
  case "$file" in
    /*) sources="$sources $file" ;;
    *)  sources="$sources $root/$file" ;;
  esac
done

if ! command -v verilator > /dev/null; then
  echo "POWERUP FAIL: verilator not found"
  exit 1
fi

rm -rf "$out/obj" "$out/starts.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
     --x-initial unique --x-assign unique --top-module powerup_tb -CFLAGS -O1 -j "$jobs" --Mdir "$out/obj" -o powerup \
     $sources "$root/rtl/macro/fakeregfile_64x64.v" "$root/tests/powerup/powerup_tb.sv" > "$out/build.log" 2>&1; then
  echo "POWERUP FAIL: build failed, see $out/build.log"
  exit 1
fi

# Every start from all zeros, all ones, then random register values, with
# the reset held 140 to 160 CK
cd "$root" || exit 1
{
  echo "0 0 150"
  echo "1 1 150"
  seq 2 $((starts + 1)) | awk '{ print $1, 2, 140 + $1 % 21 }'
} | xargs -P "$jobs" -L 1 sh -c \
  'timeout 60 "$0" +verilator+rand+reset+$2 +verilator+seed+$(($1 + 1)) +start=$1 +hold=$3 2>&1 | grep -E "^POWERUP|%Error" ||
   echo "POWERUP ERROR start $1: no verdict"' "$out/obj/powerup" > "$out/starts.log"

total=$((starts + 2))
verdicts=$(grep -c '^POWERUP START' "$out/starts.log")
failed=$(grep -c '^POWERUP START .* fail$' "$out/starts.log")
errors=$(grep -c -E '^POWERUP ERROR|%Error' "$out/starts.log")

# Stop edges, counted from the first CK edge after the resets fell
awk '/^POWERUP START/ { count[$5]++ } END { for (e in count) print e, count[e] }' "$out/starts.log" | sort -n |
  awk '{ printf "POWERUP INFO stop at edge %s: %d starts\n", $1, $2 }'
awk '/^POWERUP START/ && $9 < 4 { early++ } END { printf "POWERUP INFO %d starts stopped before the fourth ACLK edge\n", early }' \
  "$out/starts.log"
grep -E '^POWERUP ERROR|%Error' "$out/starts.log" | head -n 10

if [ "$verdicts" -ne "$total" ] || [ "$failed" -ne 0 ] || [ "$errors" -ne 0 ]; then
  echo "POWERUP FAIL: $failed of $verdicts starts failed, $((total - verdicts)) without a verdict, see $out/starts.log"
  exit 1
fi
echo "POWERUP PASS: $total power-up starts, every DCLK and ACLK port idle from the stop or the domain reset to the first command"
