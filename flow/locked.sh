#!/bin/bash
# runs a stage under the level's lock, unless another run has just made it
target=$1
stamp=$2
shift 2
mkdir -p "$(dirname "$target")"
exec 9> "$(dirname "$target")/.lock"
flock 9
if [ -e "$target" ] && [ "$target" -nt "$stamp" ]; then
  exit 0
fi
"$@"
