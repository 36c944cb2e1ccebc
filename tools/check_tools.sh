#!/bin/bash
# Tool check
# Fail at once when a tool that the flow names is missing, rather than deep inside a stage.
status=0
for tool in signoff gatesyn laypnr eqcheck poppy; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
