SIM ?= poppy

# the kit's SRAM models simulate only with FUNCTIONAL defined, and cell timing is left out; the
# product's defines select its parameters
sim_gate = $(SIM) sim +define+FUNCTIONAL $(addprefix +define+,$(DEFINES)) -nospecify --threads $(THREADS)

scan_sim_run = $(sim_gate) --top scan_shift_tb -f
xcheck_run = $(sim_gate) --top reset_xcheck_tb -f
