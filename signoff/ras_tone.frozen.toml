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
    # gates of the release's replaced cones, removed (32)
    "_1150_",
    "_1152_",
    "_1154_",
    "_1155_",
    "_1156_",
    "_1669_",
    "_1678_",
    "_1679_",
    "_1684_",
    "_1692_",
    "_1693_",
    "_1694_",
    "_1695_",
    "_1696_",
    "_1777_",
    "_1778_",
    "_1779_",
    "_1780_",
    "_1782_",
    "_1783_",
    "_1784_",
    "_1785_",
    "_1786_",
    "_1787_",
    "_1788_",
    "_1790_",
    "_1791_",
    "_1792_",
    "_1793_",
    "_1794_",
    "_1795_",
    "rebuffer1012"
]
