# Simulator of the project's own checks

# Four-state, zero-delay cell models, two threads, and the tile's defines. The checks fill in {files} and {top}.
OWN_DEFINES ?= $(TILE_DEFINES)
OWN_SIMULATOR = poppy sim --threads 2 --timescale 1ns/1ps -nospecify --seed 1 $(addprefix -D ,$(OWN_DEFINES)) \
	-f {files} --top {top}
