#!/bin/sh
# Stands in for the model compiler: its verifier prints a state count and aborts.
while [ $# -gt 0 ]; do
  [ "$1" = "--output" ] && output=$2
  shift
done
cat > "$output" <<'CODE'
#include <stdio.h>
#include <stdlib.h>
int main(void) { printf("\t5 states, 5 rules fired in 0s.\n"); fflush(stdout); abort(); }
CODE
