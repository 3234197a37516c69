#!/bin/sh
# Fails unless every tool that the build and the checks call is installed
status=0
for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool" >&2
        status=1
    fi
done
exit $status
