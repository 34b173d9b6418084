#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite STAMP only when the hashes of the files differ, so that make redoes a stage on a change of content
# and never on a change of date alone. An argument --set=NAME=VALUE records a make setting of the stage, so that a
# change of the setting alone redoes the stage too.

set -e
stamp=$1
shift
new=$stamp.new
: >"$new"
for file in "$@"; do
    case "$file" in
        --set=*)
            echo "setting ${file#--set=}" >>"$new"
            continue
            ;;
    esac
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        rm -f "$new"
        exit 1
    fi
    sha256sum "$file" >>"$new"
done
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
    echo "stamp: inputs of $(basename "${stamp%.sha}") changed"
fi
