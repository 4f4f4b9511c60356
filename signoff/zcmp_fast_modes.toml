# The modes of the 1.1 GHz grade (signoff/zcmp_fast.toml). constraints/zcmp_func.sdc takes the
# core clock period in ps from ZCMP_CLK_PERIOD; shift mode runs at 100 MHz in every grade.
[[mode]]
name = "func"
sdc = ["constraints/zcmp_func.sdc"]
vars = { ZCMP_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/zcmp_shift.sdc"]
vars = { ZCMP_CLK_PERIOD = "909" }
