# release 1.2's files (commit f18bba1) that the base's stages read, sha256 as sha256sum -c takes it
0dad59b4b8087af2cbb36066c854e51361f18f9d19fa7def945862fcea53f11d  constraints/mrc_chan.common.sdc
3a243b4d1bd3b65a2935b2f50e645cc16473f3fe2302e78e1bc5775a04f3a0da  constraints/mrc_chan.func.sdc
2e1cf98e5ef34562fadeca7be6356949a12dc63e0c20d3db75918316bcd89317  constraints/mrc_chan.shift.sdc
28c8d6c2663807746c73723a7e5c0b3fe7d3665346f855958dfb32599793e03c  constraints/oronsay_mrc.common.sdc
83471834d1162fd4e7f79fcbb1ced459d3282d21635f511b7cdbcf4bfaafb502  constraints/oronsay_mrc.func.sdc
1fa9dd9b4a3e5d633fb07906d62524357342eb6827cbd3aa5e74e9d142fe739d  constraints/oronsay_mrc.shift.sdc
9c2d9dfd4d7570dcaced272466ea0b430bab14e7e2e72a80f23da746ebf5698c  designs/mrc_chan.json
58f998242d2e46866c3c7fc5374241f7843d1bc98a59a12f62464af5e91c524a  flow/abstract.tcl
3f5aa97e330c2ea1716a179546cd4772b19e37b4ab39e7657a6abc51f36e4fec  flow/common.tcl
98b24cb38a256c4311fd5217756bb5268d39ee5102da0ef09e15bdcad2c24a7a  flow/cts.tcl
e138b937d7cb474eda6044d1065351adc9e775d390d4a6e36e7bfc2782beabb6  flow/floorplan.tcl
ad3da36065fca72c6f4c3eb05af34785b1b4afd2e2438655c6b68ecfe3207cee  flow/gds.py
6b268325059f7d66958ad7c593ede32f8a2b12f64031fede4098a7c8271e6102  flow/mrc_chan.tcl
815baa8f341913ccbdae9e189c6f36f0973352bf30f81afde8e4e3d1016617ad  flow/pdn.tcl
fc24a65b7365bcf9c082ed76de09416992ad460e3f00b8f68cb78de12a375b46  flow/place.tcl
d8f4d95801984b2d8afbb46c7d24fc04b9fef48f4d82f6dc55c5b02258f6da9a  flow/route.tcl
2595df85dff9754488fce0a2716be7cce955dee16d5eaae3fa4a8c5b1502f126  flow/scan.tcl
2d4f98f9ca24ed5fcac581b54708515f3fc64ff3d3f4eaad7dbee13131aa5a5b  flow/spares.tcl
a466a662b6b4c5e008eeae886ab1ec495f4807614c259238ea4369a376d1db83  flow/ties.tcl
65d6adc24f505cc1c5cf7c4975623a55e2e8932c6e9593f90c51aae38a2bc09b  flow/timing_model.tcl
6e23631cfd3afaf87c674c41d1140ef1fb192826374e20bda87b0e0621ca073d  flow/top.mk
d8e773fc00f5dfe138c9703ba5a05c58f42309db0f887860d8fb2ff35921f92e  rtl/chan_correlator.sv
90feecb5032a0f472d77e3e1677b92d439667e48fc9c62bf9a0ba27159fcc6f1  rtl/chan_delay_buffer.sv
fa7ae7f512958a0ff01ba9399ceb0598029b58c88cd20050e24ecac382d36ef8  rtl/chan_marker_stats.sv
13ec29077f4e3f73e30d5fb397d87673d0794dc2b5803f7075c928af246a58c0  rtl/chan_weighting.sv
0940aa132eaa884269af875a25ea4befb56d8b422e9adf9f57bbe983f63a6ccf  rtl/mrc_ahb_regs.sv
94a1423774e07821220cf46f599302f358f6567b94fd3411bcdf0ffa725adef1  rtl/mrc_align_ctrl.sv
99196d4724b4a1cd9e43bb77eb265a964920ad4ae59ecea056ff42bd85eddc24  rtl/mrc_chan.sv
87470c5717f9f50063ff6125aa11650c7cf33c4aed58c3164dc4b8fdbbdcca5a  rtl/mrc_clock_gate.sv
2e813aefd8031350f8756d80541f94a0791cdcf04ab5ce5bf7591522ed0bbe3c  rtl/mrc_clock_gen.sv
ed043b4d747b568e44f4ae23e2e483071faa9c59b5fa5f058c8cb900cc78b7f0  rtl/mrc_clock_mux.sv
50a0bdac858fa5e533f33d384f21c64f39e46a619e08a6146c359340b3843b3e  rtl/mrc_combiner.sv
83f81d18447d3e7a634b389b0ffdce4336a1092aa553a33f47c57263df332e07  rtl/mrc_output_buffer.sv
86a2799b0dd869750679b3b0316483e4050caaa54fa898cdd0d86704251d0bec  rtl/mrc_reset_sync.sv
92f4beb0558246d7d238a9b56fb758b31bbce86826c73cfee7a132bc448591c0  rtl/mrc_sram_1p256x32.sv
104f3574e5f2b27d6aa7f0af78d71ddbb395bd50d54d21c065f939f6ffb9c05e  rtl/mrc_sram_2p256x32.sv
fe0e2bf48282fd637e58567187628be8d26b9f7baf499f86873682551d8da069  rtl/mrc_sync.sv
01f6f4b62777fbe1dda25aa47f599bd5f0d4d9713cb39d4f6d6559758da7a9eb  rtl/mrc_weight_engine.sv
f9c173b5cabf643d56d1ff78acd3b27b4294656b036b2f32db6429f90a48a199  rtl/oronsay_mrc.sv
990cb8f2f481fcff7d2c87a5dd23c960d84cf35b651fef27e04911099851f7cb  tools/synth.tcl
3eaba3b7473e7718f08161f1d63073d84f4b133495ab2c5ef253a830c8a83862  flow/top_cts.tcl
01c952dcba4352a8417ecf42e2ceee34466a096365ebfc2bc1579d9ea1aec6c1  flow/top_floorplan.tcl
6330ebfa7804be381c9adbd541f093b8c033f93ebc8749170f89fc0d6443642f  flow/top_hold.tcl
620a3bf814cfde4eb42b0e9100d5f6e46fe31c54386691f6573263429645a46b  flow/top_last_hold.tcl
b41984a6baf4a28ca13a7dda19124067ea8c500f9f10ea097e9904e3109013df  flow/top_pdn.tcl
b131ca56aabb525f2fc2d78ad1fa164cd4f57505c7e13e2dde721d1c3867d942  flow/top_place.tcl
e3692c87f698a770a0aa6c0cc0d4762dfa0eb68c1c99b0893c2e52e7eb3e9f0e  flow/top_report.tcl
af809cc77881fe4545151f55e23dbb57e6e325b7941b89450ee98691f2223a9c  flow/top_route.tcl
f07fe815a4cec849373136287019ae67f8b38db8c5f8c0e825b33015fd208bcc  flow/top_scan.tcl
1838ee84dff2f3fd1cf127f90face65887ce7021d51f1eafeedcb1e2404346d5  flow/top_timing.tcl
202b351b8080807f74526695ea7b8d37e1beea053582794400c605da942f6a16  flow/top_views.tcl
