#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stamp.sh
# Rewrites a stage's stamp when its inputs' content changes
# ------------------------------------------------------------------------------

# Usage: stamp.sh STAMP FILE... . The stamp holds one hash over the names and
# contents of the files, and keeps its date while that hash stays the same,
# so make reruns a stage for changed content only, never for a newer date.
set -euo pipefail

stamp="$1"
shift

for file in "$@"; do
    if [[ ! -f "${file}" ]]; then
        echo "stamp.sh: missing input ${file}" >&2
        exit 1
    fi
done

hash="$(for file in "$@"; do echo "${file}"; sha256sum < "${file}"; done | sha256sum | cut -d' ' -f1)"

mkdir -p "$(dirname "${stamp}")"
# Written by rename, so that a make running beside this one never reads a
# half-written stamp and takes it for a change
if [[ ! -f "${stamp}" ]] || [[ "$(cat "${stamp}")" != "${hash}" ]]; then
    temporary="$(mktemp "${stamp}.XXXXXX")"
    echo "${hash}" > "${temporary}"
    mv -f "${temporary}" "${stamp}"
fi
