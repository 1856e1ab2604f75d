#!/bin/bash
# Content stamp of a flow stage

set -euo pipefail
shopt -s inherit_errexit

stamp=$1
shift

# Hash a file's content with its name but not its folder, so that a build
# folder that moves keeps its stamps; a missing file fails
file_digest() {
  local hash
  hash=$(sha256sum < "$1" | cut -d' ' -f1) || return 1
  printf '%s %s\n' "$hash" "${1##*/}"
}

# Hash each input: NAME=VALUE is a setting, @LIST a file list and every
# file in it, anything else a file
digest() {
  local input
  for input in "$@"; do
    case $input in
      *=*)
        printf 'setting %s\n' "$input"
        ;;
      @*)
        local list=${input#@}
        file_digest "$list"
        grep -v -E '^[[:space:]]*($|#|//)' "$list" | while read -r file; do
          file_digest "$file" || exit 1
        done
        ;;
      *)
        file_digest "$input"
        ;;
    esac
  done
}

# Rewrite the stamp only when the hash changes, so that make reruns a stage
# on a change of content and not of date
hash=$(digest "$@" | sha256sum | cut -d' ' -f1)

if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
