#!/bin/sh
# ============================================================
# stamp.sh : content stamps of flow stages
# ============================================================

# stamp.sh check|save STAMP SETTINGS FILE..
# The sum covers the settings text and each file's path and content,
# never its date, so a fresh checkout redoes nothing that is current.

set -eu
action=$1
stamp=$2
settings=$3
shift 3

sum=$(
  {
    printf '%s\n' "$settings"
    for file in "$@"; do
      printf '%s ' "$file"
      sha256sum < "$file"
    done
  } | sha256sum | cut -c1-64
)

case $action in
  check)
    test -f "$stamp" && test "$(cat "$stamp")" = "$sum"
    ;;
  save)
    echo "$sum" > "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
