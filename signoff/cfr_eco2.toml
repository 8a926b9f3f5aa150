include = ["signoff/cfr.limits.toml", "signoff/cfr_common.toml"]
name = "cfr-eco2"
design = "eco/design.json"
patience = 2

[files]
synth = "build/eco/netlist/cfr.v"
def = "build/eco/13_finish.def"
gds = "build/eco/cfr.gds"

# release 1.0's finished layout, which the ECO starts from
[frozen]
start = "build/flow/13_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the cells listed are logic of the old cones that the new cones of changed registers replace, swept once unread"
# except: written by eco/frozen_except.py from the ECO's patch report, do not edit by hand
except = [
  "hold60434",
  "hold61788",
  "hold69449",
  "hold69457",
  "hold73936",
  "rebuffer13",
  "rebuffer22466",
  "rebuffer22532",
  "rebuffer26034",
  "rebuffer26035",
  "rebuffer35",
  "rebuffer3707",
  "rebuffer3716",
  "rebuffer4159",
  "remap24790",
  "remap24791",
  "remap25046",
  "remap29086",
  "remap29087",
  "remap55538",
  "u_csr._0610_",
  "u_csr._0633_",
  "u_csr._0636_",
  "u_csr._0637_",
  "u_csr._0649_",
  "u_csr._0653_",
  "u_csr._0654_",
  "u_csr._0655_",
  "u_csr._0656_",
  "u_csr._0657_",
  "u_csr._0659_",
  "u_csr._0664_",
  "u_csr._0667_",
  "u_csr._0668_",
  "u_csr._0669_",
  "u_csr._0670_",
  "u_csr._0671_",
  "u_csr._0672_",
  "u_csr._0673_",
  "u_csr._0674_",
  "u_csr._0675_",
  "u_csr._0676_",
  "u_csr._0677_",
  "u_csr._0678_",
  "u_csr._0684_",
  "u_csr._0685_",
  "u_csr._0730_",
  "u_csr._0731_",
  "u_csr._0732_",
  "u_csr._0733_",
  "u_csr._0734_",
  "u_csr._0735_",
  "u_csr._0743_",
  "u_csr._0744_",
  "u_csr._0746_",
  "u_csr._0748_",
  "u_csr._0749_",
  "u_csr._0750_",
  "u_csr._0751_",
  "u_csr._0753_",
  "u_csr._0754_",
  "u_csr._0755_",
  "u_csr._0768_",
  "u_csr._0769_",
  "u_csr._0770_",
  "u_csr._0771_",
  "u_csr._0772_",
  "u_csr._0773_",
  "u_csr._0774_",
  "u_csr._0775_",
  "u_csr._0776_",
  "u_csr._0777_",
  "u_csr._0778_",
  "u_csr._0779_",
  "u_csr._0780_",
  "u_csr._0781_",
  "u_csr._0782_",
  "u_csr._0783_",
  "u_csr._0784_",
  "u_csr._0785_",
  "u_csr._0786_",
  "u_csr._0787_",
  "u_csr._0788_",
  "u_csr._0789_",
  "u_csr._0790_",
  "u_csr._0791_",
  "u_csr._0792_",
  "u_csr._0793_",
  "u_csr._0794_",
  "u_csr._0795_",
  "u_csr._0796_",
  "u_csr._0797_",
  "u_csr._0798_",
  "u_csr._0799_",
  "u_csr._0800_",
  "u_csr._0801_",
  "u_csr._0802_",
  "u_csr._0803_",
  "u_csr._0804_",
  "u_csr._0805_",
  "u_csr._0806_",
  "u_csr._0807_",
  "u_csr._0808_",
  "u_csr._0809_",
  "u_csr._0810_",
  "u_csr._0811_",
  "u_csr._0812_",
  "u_csr._0813_",
  "u_csr._0814_",
  "u_csr._0815_",
  "u_csr._0816_",
  "u_csr._0817_",
  "u_csr._0818_",
  "u_csr._0819_",
  "u_csr._0820_",
  "u_csr._0821_",
  "u_csr._0822_",
  "u_csr._0823_",
  "u_csr._0824_",
  "u_csr._0825_",
  "u_csr._0826_",
  "u_csr._0827_",
  "u_csr._0828_",
  "u_csr._0829_",
  "u_csr._0858_",
  "u_csr._0859_",
  "u_csr._0860_",
  "u_csr._0861_",
  "u_csr._0862_",
  "u_csr._0863_",
  "u_csr._0864_",
  "u_csr._0865_",
  "u_csr._0866_",
  "u_csr._0867_",
  "u_csr._0868_",
  "u_csr._0869_",
  "u_csr._0870_",
  "u_csr._0871_",
  "u_csr._0872_",
  "u_csr._0873_",
  "u_seq.g_lane[0].u_feed._2663_",
  "u_seq.g_lane[0].u_feed._2670_",
  "u_seq.g_lane[0].u_feed._2671_",
  "u_seq.g_lane[0].u_feed._2674_",
  "u_seq.g_lane[0].u_feed._2675_",
  "u_seq.g_lane[0].u_feed._3013_",
  "u_seq.g_lane[0].u_feed._3812_",
  "u_seq.g_lane[0].u_feed._3813_",
  "u_seq.g_lane[0].u_feed._3814_",
  "u_seq.g_lane[0].u_feed._3815_",
  "u_seq.g_lane[0].u_feed._4589_",
  "u_seq.g_lane[0].u_feed._4590_",
  "u_seq.g_lane[1].u_feed._2681_",
  "u_seq.g_lane[1].u_feed._2685_",
  "u_seq.g_lane[1].u_feed._2686_",
  "u_seq.g_lane[1].u_feed._2689_",
  "u_seq.g_lane[1].u_feed._2690_",
  "u_seq.g_lane[1].u_feed._3491_",
  "u_seq.g_lane[1].u_feed._3866_",
  "u_seq.g_lane[1].u_feed._3867_",
  "u_seq.g_lane[1].u_feed._3868_",
  "u_seq.g_lane[1].u_feed._3869_",
  "u_seq.g_lane[1].u_feed._4686_",
]
# end of except

[[rebuilt]]
committed = "views/eco2/cfr.lef"
built = "build/eco/views/cfr.lef"

[[rebuilt]]
committed = "views/eco2/cfr_*_nldm.lib"
built = "build/eco/views/cfr_*_nldm.lib"

# targets of the ECO itself, derived in its run record from the patch that eco/cones.py writes
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200
