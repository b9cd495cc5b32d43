#!/usr/bin/env bash
# Flow input dates
set -euo pipefail

[ $# -ge 1 ] || { echo "usage: input_dates.sh RECORD [COMMAND ...]" >&2; exit 2; }
record=$1
shift

# Give back the recorded dates
# A new checkout dates every file at the time of the checkout, so the flow would redo every stage
# of a build that it keeps. Each input whose content is the one recorded gets back the date that it
# had then, so a stage is redone only when the content of one of its inputs has changed.
restored=0
if [ -f "$record" ]; then
  while read -r sum date file; do
    [ -f "$file" ] || continue
    [ "$(md5sum < "$file" | cut -c1-32)" = "$sum" ] || continue
    touch -d "@$date" "$file"
    restored=$((restored + 1))
  done < "$record"
fi

# Record contents and dates
mkdir -p "$(dirname "$record")"
{
  find rtl flow -type f
  echo design.json
} | LC_ALL=C sort | while read -r file; do
  echo "$(md5sum < "$file" | cut -c1-32) $(stat -c %Y "$file") $file"
done > "$record.$$"
mv "$record.$$" "$record"
echo "input dates: $restored inputs given their recorded dates, $(wc -l < "$record") recorded"

# Run the flow
if [ $# -gt 0 ]; then
  exec "$@"
fi
