# Frozen table of the ECO, written by scripts/eco_frozen.py from the ECO's
# edit report (edit.txt); make eco-frozen writes it again
[frozen]
start  = "build/flow/ras_tone/eco/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the TONE register and ID version 2 are added to the released top, which takes the ECO's lane; the registers that it adds are new sinks of the clock tree, and the gates that it removes drove only the replaced cones"
except = [
    # registers added by the change (2)
    "u_regs.invert_committed$_SDFFE_PP0P_",
    "u_regs.invert_pending$_SDFFE_PP0P_",
    # gates of the release's replaced cones, removed (35)
    "_1166_",
    "_1168_",
    "_1170_",
    "_1171_",
    "_1172_",
    "_1585_",
    "_1676_",
    "_1686_",
    "_1687_",
    "_1691_",
    "_1692_",
    "_1696_",
    "_1697_",
    "_1698_",
    "_1699_",
    "_1701_",
    "_1702_",
    "_1738_",
    "_1788_",
    "_1789_",
    "_1790_",
    "_1791_",
    "_1793_",
    "_1794_",
    "_1795_",
    "_1796_",
    "_1797_",
    "_1798_",
    "_1799_",
    "_1800_",
    "_1801_",
    "_1802_",
    "_1804_",
    "_1805_",
    "_1806_"
]
