# Frozen table of the ECO, written by scripts/eco_frozen.py from the ECO's
# edit report (edit.txt); make eco-frozen writes it again
[frozen]
start  = "build/flow/ras_lane_tone/eco/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "tone reversal is added to the released lane; the registers that it adds are new sinks of the clock tree, and the gates that it removes drove only the replaced cones"
except = [
    # registers added by the change (30)
    "u_ctrl.active_invert$_DFF_P_",
    "u_ctrl.g_shadow[6].value[2]$_SDFF_PP0_",
    "u_ctrl.pending_invert$_SDFF_PP0_",
    "u_filter.invert[0]$_DFF_PP0_",
    "u_filter.invert[1]$_DFF_PP0_",
    "u_filter.invert[2]$_DFF_PP0_",
    "u_filter.invert[3]$_DFF_PP0_",
    "u_filter.invert[4]$_DFF_PP0_",
    "u_matcher.item_invert$_DFF_PP0_",
    "u_renderer.beat_invert$_DFFE_PP0P_",
    "u_renderer.desc_invert$_DFFE_PP0P_",
    "u_renderer.line_invert$_DFFE_PP0P_",
    "u_store.bank_invert[0]$_DFFE_PP0P_",
    "u_store.bank_invert[1]$_DFFE_PP0P_",
    "u_store.fifo_invert[0]$_DFFE_PP0P_",
    "u_store.fifo_invert[1]$_DFFE_PP0P_",
    "u_store.fifo_invert[2]$_DFFE_PP0P_",
    "u_store.fifo_invert[3]$_DFFE_PP0P_",
    "u_store.fifo_invert[4]$_DFFE_PP0P_",
    "u_store.fifo_invert[5]$_DFFE_PP0P_",
    "u_store.fifo_invert[6]$_DFFE_PP0P_",
    "u_store.fifo_invert[7]$_DFFE_PP0P_",
    "u_store.g_way[0].head_invert_held$_DFFE_PP0P_",
    "u_store.g_way[0].next_invert_held$_DFFE_PP0P_",
    "u_store.g_way[1].head_invert_held$_DFFE_PP0P_",
    "u_store.g_way[1].next_invert_held$_DFFE_PP0P_",
    "u_store.g_way[2].head_invert_held$_DFFE_PP0P_",
    "u_store.g_way[2].next_invert_held$_DFFE_PP0P_",
    "u_store.g_way[3].head_invert_held$_DFFE_PP0P_",
    "u_store.g_way[3].next_invert_held$_DFFE_PP0P_",
    # gates of the release's replaced cones, removed (216)
    "_18817_",
    "_18822_",
    "_18824_",
    "_18826_",
    "_18827_",
    "_18829_",
    "_18830_",
    "_18831_",
    "_18832_",
    "_18833_",
    "_18834_",
    "_18835_",
    "_18836_",
    "_18838_",
    "_18839_",
    "_18840_",
    "_18841_",
    "_18842_",
    "_18843_",
    "_18846_",
    "_18848_",
    "_18849_",
    "_18850_",
    "_18851_",
    "_18853_",
    "_18854_",
    "_18855_",
    "_18856_",
    "_18858_",
    "_18859_",
    "_18861_",
    "_18862_",
    "_18863_",
    "_18864_",
    "_18865_",
    "_18866_",
    "_18868_",
    "_18869_",
    "_18870_",
    "_18871_",
    "_18872_",
    "_18874_",
    "_19035_",
    "_19036_",
    "_19037_",
    "_19038_",
    "_19039_",
    "_19041_",
    "_19042_",
    "_19044_",
    "_19047_",
    "_19048_",
    "_19049_",
    "_19050_",
    "_19051_",
    "_19052_",
    "_19053_",
    "_19055_",
    "_19056_",
    "_19057_",
    "_19058_",
    "_19059_",
    "_19060_",
    "_19061_",
    "_19062_",
    "_19063_",
    "_19064_",
    "_19065_",
    "_19067_",
    "_19068_",
    "_19069_",
    "_19070_",
    "_19071_",
    "_19072_",
    "_19073_",
    "_19074_",
    "_19075_",
    "_19076_",
    "_19077_",
    "_19079_",
    "_19080_",
    "_19081_",
    "_19082_",
    "_19083_",
    "_19084_",
    "_19085_",
    "_19086_",
    "_19087_",
    "_19089_",
    "_19090_",
    "_19092_",
    "_19093_",
    "_19095_",
    "_19096_",
    "_19097_",
    "_19099_",
    "_19101_",
    "_19102_",
    "_19104_",
    "_19105_",
    "_19107_",
    "_19108_",
    "_19109_",
    "_19111_",
    "_19113_",
    "_19114_",
    "_19116_",
    "_19117_",
    "_19119_",
    "_19120_",
    "_19122_",
    "_19123_",
    "_19125_",
    "_19126_",
    "_19128_",
    "_19129_",
    "_19131_",
    "_19132_",
    "_19133_",
    "_19134_",
    "_19137_",
    "_19140_",
    "_19141_",
    "_19143_",
    "_19144_",
    "_19146_",
    "_19148_",
    "_19149_",
    "_19150_",
    "_19151_",
    "_19154_",
    "_19155_",
    "_19156_",
    "_19157_",
    "_19160_",
    "_19164_",
    "_19165_",
    "_19166_",
    "_19167_",
    "_19168_",
    "_19169_",
    "_19170_",
    "_19171_",
    "_19172_",
    "_19173_",
    "_19174_",
    "_19175_",
    "_19176_",
    "_19177_",
    "_19178_",
    "_19179_",
    "_19180_",
    "_19181_",
    "_19182_",
    "_19183_",
    "_19184_",
    "_19185_",
    "_19186_",
    "_19187_",
    "_19188_",
    "_19189_",
    "_19190_",
    "_19191_",
    "_19192_",
    "_19193_",
    "_19194_",
    "_19195_",
    "_19196_",
    "_19197_",
    "_19198_",
    "_19199_",
    "_19200_",
    "_19201_",
    "_19202_",
    "_19203_",
    "_19204_",
    "_19205_",
    "_19206_",
    "_19207_",
    "_19208_",
    "_19209_",
    "_19210_",
    "_19211_",
    "_19212_",
    "_19213_",
    "_19214_",
    "_19215_",
    "_19216_",
    "_19217_",
    "_19218_",
    "_19219_",
    "_19220_",
    "_19221_",
    "_19222_",
    "_19223_",
    "_19224_",
    "_19225_",
    "_19226_",
    "_19227_",
    "_30371_",
    "_30372_",
    "_31509_",
    "rebuffer1028",
    "rebuffer1029",
    "rebuffer20",
    "rebuffer2206",
    "rebuffer272",
    "rebuffer273",
    "rebuffer275",
    "rebuffer276",
    "rebuffer371",
    "rebuffer6472",
    "rebuffer8325",
    "rebuffer8326",
    "rebuffer8596",
    "remap9037"
]
