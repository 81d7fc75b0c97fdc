#!/usr/bin/env bash
# commands of the machine image that the flow and its checks call
for command in make python3 verilator gatesyn laypnr eqcheck poppy signoff; do
  command -v "$command" > /dev/null || { echo "missing command: $command"; exit 1; }
done
