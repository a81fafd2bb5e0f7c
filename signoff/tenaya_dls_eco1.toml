# ------------------------------------------------------------------
# tenaya_dls_eco1.toml
# Sign-off configuration of the clipped-count ECO
# ------------------------------------------------------------------

include = ["signoff/tenaya_dls.limits.toml", "signoff/tenaya_dls.power.toml", "signoff/tenaya_dls.common.toml"]
design  = "$build/eco1/design.json"
patience = 4

# The patched sources, their synthesis and the ECO'd layout lie under
# the build folder's eco1, written by make eco1
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/tenaya_dls.v"
odb   = "$build/eco1/route/final.odb"
gds   = "$build/eco1/route/final.gds"

# ==================================================================
# Frozen layout
# ==================================================================

# The start is the final database of the frozen build. The ECO moves no
# start cell. The removed cells are those of run E2 (make eco1 writes them
# to build/eco1/removed_cells.txt): the old read multiplexer cones of
# rdata_q[13:0] and [19:16], their hold buffers, and the two tie cells of
# ahb_hrdata[15:14]. The added clock sinks are the 48 new flops and the
# lockup latches of the chains that take flops of another clock.
[frozen]
start  = "$build/route/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_eng.clip_count*", "u_eng.g_correct*.u_correct.clip*",
          "u_regs.u_file.clipped_q*", "u_regs.u_ahb.rdata_q*14*_reg",
          "u_regs.u_ahb.rdata_q*15*_reg", "eco1_scan_lockup_*",
          "hold8688", "_141413_", "_141405_", "_141396_", "_141394_", "_141389_",
          "_141383_", "_141378_", "_141372_", "hold7527", "_141613_", "_141575_",
          "hold7208", "hold7637", "_141500_", "_141480_", "_141452_", "_141425_",
          "tenaya_dls", "tenaya_dls_609", "_141670_", "_141412_", "_141404_", "_141392_",
          "_141388_", "_141382_", "_141377_", "_141371_", "_141642_", "_141611_",
          "_141573_", "_141553_", "_141527_", "_141499_", "_141477_", "_141428_",
          "_141451_", "_141424_", "hold8687", "_141669_", "_141407_", "_141410_",
          "_141411_", "_141399_", "_141400_", "_141403_", "_141385_", "_141386_",
          "_141387_", "_141381_", "_141376_", "_141370_", "_141640_", "_141607_",
          "_141608_", "_141609_", "_141610_", "_141571_", "_141528_", "hold7207",
          "_141525_", "_141494_", "_141495_", "_141497_", "_141498_", "_141473_",
          "_141476_", "_141426_", "_141447_", "_141416_", "_141418_", "_141419_",
          "_141421_", "_141423_", "_141668_", "_141406_", "_141409_", "_141402_",
          "_141384_", "_141380_", "_141375_", "_141369_", "_141615_", "_141639_",
          "_141577_", "_141604_", "_141606_", "hold8088", "_141496_", "_141568_",
          "_141551_", "_141502_", "_141524_", "_141492_", "_141455_", "_141472_",
          "_141475_", "_141444_", "_141446_", "_141666_", "_141667_", "_141374_",
          "_141636_", "_141638_", "_141603_", "_141605_", "_141566_", "_141529_",
          "_141549_", "hold7206", "_141503_", "_141523_", "_141484_", "_141490_",
          "_141470_", "_141442_", "_141443_", "_141646_", "_141665_", "_141634_",
          "_141602_", "_141564_", "_141547_", "_141548_", "_141550_", "_141517_",
          "_141522_", "_141483_", "_141486_", "_141489_", "_141459_", "_141467_",
          "_141432_", "_141434_", "_141436_", "_141438_", "_141441_", "_141661_",
          "_141662_", "_141664_", "_141633_", "_141583_", "_141601_", "_141561_",
          "_141563_", "_141531_", "_141545_", "_141546_", "_141516_", "_141521_",
          "_141485_", "_141488_", "_141458_", "_141464_", "_141466_", "_141433_",
          "_141435_", "_141437_", "_141658_", "_141659_", "_141660_", "_141663_",
          "_141632_", "_141579_", "_141580_", "_141581_", "_141582_", "_141591_",
          "_141593_", "_141595_", "_141600_", "_141560_", "_141562_", "_141544_",
          "_141515_", "_141520_", "_141463_", "_141415_", "_141465_", "_141651_",
          "_141653_", "_141657_", "_141519_", "_141625_", "_141631_", "_141559_",
          "_141543_", "_141514_", "_141474_", "_141650_", "_141656_", "_141518_",
          "_141618_", "_141621_", "_141624_", "_141627_", "_141628_", "_141629_",
          "_141630_", "_141533_", "_141542_", "_141510_", "_141513_", "_141649_",
          "_141594_", "_141617_", "_141590_", "_141623_", "_141596_", "_141532_",
          "_141535_", "_141536_", "_141538_", "_141541_", "_141506_", "_141507_",
          "_141508_", "_141509_", "_141512_", "_141648_", "_141391_", "_141540_",
          "_141420_", "_141390_"]
reason = "the clipped-count ECO replaces the cones of the read data register's changed bits, whose old cells drive nothing afterwards, and clocks its new flops and lockup latches from existing leaves of the clock trees (specification 10)"

# ==================================================================
# Goals
# ==================================================================

# Bounds from the size of the patch (specification 10.4)
[[goal]]
figure = "cells_added"
max    = 1050

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2100

# ==================================================================
# Netlist structure
# ==================================================================

[[allow]]
what   = "latch"
names  = ["eco1_scan_lockup_*"]
reason = "lockup latches that the ECO puts where a group of new flops enters a chain of another clock branch and where it leaves it"

# ==================================================================
# Constant outputs
# ==================================================================

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[31]",
          "dma_tgt_data[0]", "dma_tgt_data[1]", "dma_tgt_data[2]",
          "dma_tgt_data[3]", "dma_tgt_data[28]", "dma_tgt_data[29]",
          "dma_tgt_data[30]", "dma_tgt_data[31]", "dma_tgt_data[32]",
          "dma_tgt_data[33]", "dma_tgt_data[34]", "dma_tgt_data[35]",
          "dma_tgt_data[36]", "dma_tgt_data[37]", "dma_tgt_data[38]",
          "dma_tgt_data[39]", "dma_tgt_data[40]", "dma_tgt_data[41]",
          "dma_tgt_data[42]", "dma_tgt_data[43]", "dma_tgt_data[68]",
          "dma_tgt_data[69]", "dma_tgt_data[70]", "dma_tgt_data[71]",
          "dma_tgt_data[72]", "dma_tgt_data[73]", "dma_tgt_data[74]",
          "dma_tgt_data[75]", "dma_tgt_data[76]", "dma_tgt_data[77]",
          "dma_tgt_data[78]", "dma_tgt_data[79]"]
reason = "no register field uses read-data bit 31, and a target record carries a zero error field and an estimate whose low four bits are zero (interface specification, sections 2.2 and 3.2)"
