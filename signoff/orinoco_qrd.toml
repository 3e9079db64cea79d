include = "signoff/orinoco_qrd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/orinoco_qrd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/orinoco_qrd/base/6_final.odb"
gds = "build/flow/results/asap7/orinoco_qrd/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/orinoco_qrd.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/orinoco_qrd.sdc"]
vars = { MODE = "shift" }

