#!/bin/sh
# Usage: stamp.sh STAMP INPUT...   An INPUT that starts with '=' is a setting, taken as text.
# STAMP is rewritten only when the content hashes of its inputs change, so make reruns a stage on content alone.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
scratch=$(mktemp "$stamp.XXXXXX")
for input in "$@"; do
    case $input in
        =*)
            printf '%s\n' "${input#=}" >> "$scratch"
            ;;
        *)
            if [ ! -f "$input" ]; then
                echo "stamp.sh: missing input $input" >&2
                rm -f "$scratch"
                exit 1
            fi
            # A path inside the checkout is kept relative to it, so that a stamp does not depend on where the
            # checkout stands.
            sha256sum "$input" | sed "s|  $PWD/|  |" >> "$scratch"
            ;;
    esac
done
if cmp -s "$scratch" "$stamp"; then
    rm -f "$scratch"
else
    mv "$scratch" "$stamp"
fi
