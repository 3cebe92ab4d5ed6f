include = ["signoff/albacore_duc.limits.toml", "signoff/albacore_duc_setup.toml"]
design = "design.json"

[vars]
final = "6_final"                          # -D final=3_place_gp judges an earlier stage's DEF

[files]
synth = "build/flow/results/asap7/albacore_duc/base/1_2_yosys.v"
def = "build/flow/results/asap7/albacore_duc/base/$final.def"
gds = "build/flow/results/asap7/albacore_duc/base/6_final.gds"

