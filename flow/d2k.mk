BUILD := build/d2k
DESIGN_JSON := designs/oronsay_mrc_d2k.json

# The define selects the derivative's parameters in mrc_pkg, for synthesis and for the
# equivalence reference alike.
DEFINES := MRC_D2K
export DEFINES

# delay buffer banks of 512 words
MACROS_mrc_chan := RM_IHPSG13_2P_512x32_c2_bm_bist
MACROS_oronsay_mrc := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

LEVEL_mrc_chan := mrc_chan_d2k

SIGNOFF_mrc_chan := signoff/mrc_chan_d2k.toml
SIGNOFF_oronsay_mrc := signoff/oronsay_mrc_d2k.toml

# top settings that the wider die changes
TOP_SETTINGS := flow/oronsay_mrc_d2k.tcl

# The partition's port budgets follow the derivative's own top. Its functional constraints are
# also those of the reports and of the hand-off.
SDC_mrc_chan_func := constraints/mrc_chan_d2k.func.sdc
SDC_mrc_chan := $(SDC_mrc_chan_func) $(SDC_mrc_chan)

# The weight latency report reads the grade's cases under the D2K bench's names and the cases with
# a channel 2,048 symbols or more behind.
LATENCY_RUNS := workload markers fade lock
LATENCY_CASES := d2k_workload d2k_slots_full d2k_fade_latest d2k_relock d2k_fade_2048 d2k_relock_2048 \
	d2k_late_join_2048 d2k_delay_max
