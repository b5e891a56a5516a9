# Simulator of the project's own checks

# Four-state, zero-delay cell models, two threads. The checks fill in {files} and {top}.
OWN_SIMULATOR = poppy sim --threads 2 --timescale 1ns/1ps -nospecify --seed 1 -f {files} --top {top}
