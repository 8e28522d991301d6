#!/bin/sh
# stamp FILE INPUTS...
# the stamp is rewritten only when the inputs' names or contents change, so that a fresh checkout,
# whose files all carry new dates, does not rebuild stages whose inputs are the same
stamp=$1
shift
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp: missing input $input" >&2
        exit 1
    fi
done
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
