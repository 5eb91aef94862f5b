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
    # gates of the release's replaced cones, removed (210)
    "_18804_",
    "_18807_",
    "_18808_",
    "_18810_",
    "_18813_",
    "_18814_",
    "_18816_",
    "_18817_",
    "_18819_",
    "_18822_",
    "_18825_",
    "_18828_",
    "_18831_",
    "_18834_",
    "_18837_",
    "_18840_",
    "_18842_",
    "_18843_",
    "_18846_",
    "_18849_",
    "_18851_",
    "_18852_",
    "_18853_",
    "_18855_",
    "_18856_",
    "_18858_",
    "_18860_",
    "_18861_",
    "_18862_",
    "_18863_",
    "_18864_",
    "_18865_",
    "_18866_",
    "_18867_",
    "_18868_",
    "_18869_",
    "_18870_",
    "_18872_",
    "_18874_",
    "_18875_",
    "_18877_",
    "_18878_",
    "_18879_",
    "_18880_",
    "_18881_",
    "_18884_",
    "_18885_",
    "_18886_",
    "_18887_",
    "_18888_",
    "_18889_",
    "_18890_",
    "_18892_",
    "_18893_",
    "_18895_",
    "_18898_",
    "_18899_",
    "_18901_",
    "_18902_",
    "_18904_",
    "_18905_",
    "_18907_",
    "_18908_",
    "_18910_",
    "_18911_",
    "_18913_",
    "_18914_",
    "_18915_",
    "_18916_",
    "_18917_",
    "_18918_",
    "_18920_",
    "_18921_",
    "_18924_",
    "_18926_",
    "_18927_",
    "_18929_",
    "_18930_",
    "_18933_",
    "_18935_",
    "_18936_",
    "_18938_",
    "_18939_",
    "_18940_",
    "_18941_",
    "_18942_",
    "_18943_",
    "_18946_",
    "_18949_",
    "_18950_",
    "_18951_",
    "_18953_",
    "_18954_",
    "_18957_",
    "_18960_",
    "_18961_",
    "_18962_",
    "_18963_",
    "_18964_",
    "_18965_",
    "_18966_",
    "_18967_",
    "_18969_",
    "_18970_",
    "_18972_",
    "_18974_",
    "_18975_",
    "_18976_",
    "_18978_",
    "_18979_",
    "_18981_",
    "_18982_",
    "_18984_",
    "_18989_",
    "_18990_",
    "_18991_",
    "_18992_",
    "_18993_",
    "_18994_",
    "_18995_",
    "_18996_",
    "_18997_",
    "_18998_",
    "_18999_",
    "_19000_",
    "_19001_",
    "_19002_",
    "_19003_",
    "_19004_",
    "_19005_",
    "_19006_",
    "_19007_",
    "_19008_",
    "_19009_",
    "_19010_",
    "_19011_",
    "_19012_",
    "_19013_",
    "_19014_",
    "_19015_",
    "_19016_",
    "_19017_",
    "_19018_",
    "_19019_",
    "_19020_",
    "_19021_",
    "_19022_",
    "_19023_",
    "_19024_",
    "_19025_",
    "_19026_",
    "_19027_",
    "_19028_",
    "_19029_",
    "_19030_",
    "_19031_",
    "_19032_",
    "_19033_",
    "_19034_",
    "_19035_",
    "_19036_",
    "_19037_",
    "_19038_",
    "_19039_",
    "_19040_",
    "_19041_",
    "_19042_",
    "_19043_",
    "_19044_",
    "_19045_",
    "_19046_",
    "_19047_",
    "_19048_",
    "_19049_",
    "_19050_",
    "_19051_",
    "_19052_",
    "hold11350",
    "hold11355",
    "hold11359",
    "hold11365",
    "hold11368",
    "hold11369",
    "hold11379",
    "hold11380",
    "hold11384",
    "hold11389",
    "hold11395",
    "hold11403",
    "hold11410",
    "hold11412",
    "hold11414",
    "rebuffer1243",
    "rebuffer1244",
    "rebuffer1245",
    "rebuffer1249",
    "rebuffer2357",
    "rebuffer2359",
    "rebuffer397",
    "rebuffer399",
    "rebuffer400",
    "rebuffer7910",
    "rebuffer8009",
    "rebuffer8012",
    "rebuffer8014",
    "rebuffer8346",
    "rebuffer8347",
    "rebuffer9136",
    "remap8904",
    "remap8905"
]
