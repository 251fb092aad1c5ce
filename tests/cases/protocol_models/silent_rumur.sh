#!/bin/sh
# Stands in for the model compiler: its verifier prints nothing.
while [ $# -gt 0 ]; do
  [ "$1" = "--output" ] && output=$2
  shift
done
echo 'int main(void) { return 0; }' > "$output"
