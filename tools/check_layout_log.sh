#!/usr/bin/env bash
# fails a layout stage whose constraints named an object that does not exist, or that ended on an error.
set -euo pipefail
log="$1"
[ -s "$log" ] || { echo "$log: no log"; exit 1; }
if grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no (ports|pins|cells|nets|clocks) )" "$log"; then
    echo "$log: a constraint matched nothing"
    exit 1
fi
if grep -E "^\[ERROR |^Error: " "$log"; then
    echo "$log: stage ended on an error"
    exit 1
fi
