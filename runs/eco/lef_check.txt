# Abstract LEF of release 1.2's top (the change saturated) against release 1.1's, from a full
# make eco run on release-4's base with the supply pins listed last in the spliced DEF
build/rir_top/views/rir_top.lef: 240 PIN entries, 240 with shapes, 3475 pin shapes
rir_top/eco/saturated/views/rir_top.lef: 240 PIN entries, 240 with shapes, 3475 pin shapes
pin order: same (base starts ['apb_paddr[0]', 'apb_paddr[10]'], other starts ['apb_paddr[0]', 'apb_paddr[10]'])
OBS: 87 against 87 shapes, 0 missing, 0 extra
files identical
pins match
full run with fix rc=0

# The same comparison on release-4's change, before the fix: pin order differs
build/rir_top/views/rir_top.lef: 240 PIN entries, 240 with shapes, 3475 pin shapes
before/views/rir_top.lef: 240 PIN entries, 240 with shapes, 3475 pin shapes
pin order: differs (base starts ['apb_paddr[0]', 'apb_paddr[10]'], other starts ['VDD', 'VSS'])
OBS: 87 against 87 shapes, 0 missing, 0 extra
FAIL PIN entries in another order
files differ
1 pin differences
release-4 ECO LEF rc=1

# The change's final DEF with the fix against release 1.2's fingerprint
rir_top: pass (build/rir_top/eco/saturated/rir_top.def)
rc=0
rir_top: pass (rir_top/eco/saturated/rir_top.def)
rc=0
