#!/bin/sh
# the design tools cannot be installed by package, so a missing one stops the run here
status=0
for tool in gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool" >&2
    status=1
  fi
done
exit $status
