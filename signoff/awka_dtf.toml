include = "signoff/awka_dtf.limits.toml"
design = "designs/awka_dtf.json"

[files]
synth = "build/flow/results/asap7/awka_dtf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/awka_dtf/base/6_final.odb"
gds = "build/flow/results/asap7/awka_dtf/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/awka_dtf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awka_dtf_shift.sdc"]
