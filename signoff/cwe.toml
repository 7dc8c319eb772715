include = "signoff/cwe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cwe_synth.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cwe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwe_shift.sdc"]

# hresetn is timed like the bus inputs (released on an hclk edge), which no locked entry covers
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 4.5]

# Shift mode keeps the functional budgets: the data pins of the scan flip-flops are timed in every mode,
# so the functional ports need a delay there too, and the locked entries name the func mode only.
[[timing.port]]
name = "snap_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
load_ff = 20.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 20.0

# The stitched scan ports are timed in func mode too, at a quarter of the period of the chain's clock
# (10 ns of the 40 ns shift clock is the same share).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 25.0]
load_ff = 20.0

# The router's database uses the kit's technology LEF (viaTop1Array), which the platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flip-flops for scan ones and stitches the chains"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave has no wait states and never answers ERROR"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift, and the tester holds rst_n high while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.res_ack", "u_cdc.busy_flag", "u_cdc.cfg_ack", "u_cdc.cfg_loaded", "u_cdc.frame_err_flag", "u_cdc.overrun_flag", "u_cdc.res_req"]
reason = "handshake requests, acknowledges and status flags, each through a two-flop cwe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.xfer_*"]
to = ["u_cdc.cfg_*"]
reason = "the configuration transfer buffer is held from the request until the acknowledge and loaded under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.result_*"]
to = ["ahb_hrdata"]
reason = "the result register is held while the synchronized request (STATUS.DONE) is set, and reads as zero otherwise"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned, NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone, and no register field reaches above bit 13"

# The chip feeds the TopMetal1 straps from its own TopMetal2 straps, each net every 100 um, so the feed points
# are the crossings: VDD straps of TopMetal2 at y = 50, 150 .. 1050 um, VSS at y = 100, 200 .. 1000 um, on every
# TopMetal1 strap of the net (VDD at x = 72.06 + 75.6 k, VSS at x = 34.26 + 75.6 k).
[power]
sources.VDD = [
    ["TopMetal1", 72.06, 50.0], ["TopMetal1", 147.66, 50.0], ["TopMetal1", 223.26, 50.0], ["TopMetal1", 298.86, 50.0],
    ["TopMetal1", 374.46, 50.0], ["TopMetal1", 450.06, 50.0], ["TopMetal1", 525.66, 50.0], ["TopMetal1", 601.26, 50.0],
    ["TopMetal1", 676.86, 50.0], ["TopMetal1", 752.46, 50.0], ["TopMetal1", 828.06, 50.0], ["TopMetal1", 903.66, 50.0],
    ["TopMetal1", 979.26, 50.0], ["TopMetal1", 1054.86, 50.0], ["TopMetal1", 1130.46, 50.0], ["TopMetal1", 1206.06, 50.0],
    ["TopMetal1", 1281.66, 50.0], ["TopMetal1", 1357.26, 50.0], ["TopMetal1", 1432.86, 50.0], ["TopMetal1", 1508.46, 50.0],
    ["TopMetal1", 1584.06, 50.0], ["TopMetal1", 1659.66, 50.0], ["TopMetal1", 1735.26, 50.0], ["TopMetal1", 1810.86, 50.0],
    ["TopMetal1", 1886.46, 50.0], ["TopMetal1", 1962.06, 50.0], ["TopMetal1", 2037.66, 50.0], ["TopMetal1", 2113.26, 50.0],
    ["TopMetal1", 72.06, 150.0], ["TopMetal1", 147.66, 150.0], ["TopMetal1", 223.26, 150.0], ["TopMetal1", 298.86, 150.0],
    ["TopMetal1", 374.46, 150.0], ["TopMetal1", 450.06, 150.0], ["TopMetal1", 525.66, 150.0], ["TopMetal1", 601.26, 150.0],
    ["TopMetal1", 676.86, 150.0], ["TopMetal1", 752.46, 150.0], ["TopMetal1", 828.06, 150.0], ["TopMetal1", 903.66, 150.0],
    ["TopMetal1", 979.26, 150.0], ["TopMetal1", 1054.86, 150.0], ["TopMetal1", 1130.46, 150.0], ["TopMetal1", 1206.06, 150.0],
    ["TopMetal1", 1281.66, 150.0], ["TopMetal1", 1357.26, 150.0], ["TopMetal1", 1432.86, 150.0], ["TopMetal1", 1508.46, 150.0],
    ["TopMetal1", 1584.06, 150.0], ["TopMetal1", 1659.66, 150.0], ["TopMetal1", 1735.26, 150.0], ["TopMetal1", 1810.86, 150.0],
    ["TopMetal1", 1886.46, 150.0], ["TopMetal1", 1962.06, 150.0], ["TopMetal1", 2037.66, 150.0], ["TopMetal1", 2113.26, 150.0],
    ["TopMetal1", 72.06, 250.0], ["TopMetal1", 147.66, 250.0], ["TopMetal1", 223.26, 250.0], ["TopMetal1", 298.86, 250.0],
    ["TopMetal1", 374.46, 250.0], ["TopMetal1", 450.06, 250.0], ["TopMetal1", 525.66, 250.0], ["TopMetal1", 601.26, 250.0],
    ["TopMetal1", 676.86, 250.0], ["TopMetal1", 752.46, 250.0], ["TopMetal1", 828.06, 250.0], ["TopMetal1", 903.66, 250.0],
    ["TopMetal1", 979.26, 250.0], ["TopMetal1", 1054.86, 250.0], ["TopMetal1", 1130.46, 250.0], ["TopMetal1", 1206.06, 250.0],
    ["TopMetal1", 1281.66, 250.0], ["TopMetal1", 1357.26, 250.0], ["TopMetal1", 1432.86, 250.0], ["TopMetal1", 1508.46, 250.0],
    ["TopMetal1", 1584.06, 250.0], ["TopMetal1", 1659.66, 250.0], ["TopMetal1", 1735.26, 250.0], ["TopMetal1", 1810.86, 250.0],
    ["TopMetal1", 1886.46, 250.0], ["TopMetal1", 1962.06, 250.0], ["TopMetal1", 2037.66, 250.0], ["TopMetal1", 2113.26, 250.0],
    ["TopMetal1", 72.06, 350.0], ["TopMetal1", 147.66, 350.0], ["TopMetal1", 223.26, 350.0], ["TopMetal1", 298.86, 350.0],
    ["TopMetal1", 374.46, 350.0], ["TopMetal1", 450.06, 350.0], ["TopMetal1", 525.66, 350.0], ["TopMetal1", 601.26, 350.0],
    ["TopMetal1", 676.86, 350.0], ["TopMetal1", 752.46, 350.0], ["TopMetal1", 828.06, 350.0], ["TopMetal1", 903.66, 350.0],
    ["TopMetal1", 979.26, 350.0], ["TopMetal1", 1054.86, 350.0], ["TopMetal1", 1130.46, 350.0], ["TopMetal1", 1206.06, 350.0],
    ["TopMetal1", 1281.66, 350.0], ["TopMetal1", 1357.26, 350.0], ["TopMetal1", 1432.86, 350.0], ["TopMetal1", 1508.46, 350.0],
    ["TopMetal1", 1584.06, 350.0], ["TopMetal1", 1659.66, 350.0], ["TopMetal1", 1735.26, 350.0], ["TopMetal1", 1810.86, 350.0],
    ["TopMetal1", 1886.46, 350.0], ["TopMetal1", 1962.06, 350.0], ["TopMetal1", 2037.66, 350.0], ["TopMetal1", 2113.26, 350.0],
    ["TopMetal1", 72.06, 450.0], ["TopMetal1", 147.66, 450.0], ["TopMetal1", 223.26, 450.0], ["TopMetal1", 298.86, 450.0],
    ["TopMetal1", 374.46, 450.0], ["TopMetal1", 450.06, 450.0], ["TopMetal1", 525.66, 450.0], ["TopMetal1", 601.26, 450.0],
    ["TopMetal1", 676.86, 450.0], ["TopMetal1", 752.46, 450.0], ["TopMetal1", 828.06, 450.0], ["TopMetal1", 903.66, 450.0],
    ["TopMetal1", 979.26, 450.0], ["TopMetal1", 1054.86, 450.0], ["TopMetal1", 1130.46, 450.0], ["TopMetal1", 1206.06, 450.0],
    ["TopMetal1", 1281.66, 450.0], ["TopMetal1", 1357.26, 450.0], ["TopMetal1", 1432.86, 450.0], ["TopMetal1", 1508.46, 450.0],
    ["TopMetal1", 1584.06, 450.0], ["TopMetal1", 1659.66, 450.0], ["TopMetal1", 1735.26, 450.0], ["TopMetal1", 1810.86, 450.0],
    ["TopMetal1", 1886.46, 450.0], ["TopMetal1", 1962.06, 450.0], ["TopMetal1", 2037.66, 450.0], ["TopMetal1", 2113.26, 450.0],
    ["TopMetal1", 72.06, 550.0], ["TopMetal1", 147.66, 550.0], ["TopMetal1", 223.26, 550.0], ["TopMetal1", 298.86, 550.0],
    ["TopMetal1", 374.46, 550.0], ["TopMetal1", 450.06, 550.0], ["TopMetal1", 525.66, 550.0], ["TopMetal1", 601.26, 550.0],
    ["TopMetal1", 676.86, 550.0], ["TopMetal1", 752.46, 550.0], ["TopMetal1", 828.06, 550.0], ["TopMetal1", 903.66, 550.0],
    ["TopMetal1", 979.26, 550.0], ["TopMetal1", 1054.86, 550.0], ["TopMetal1", 1130.46, 550.0], ["TopMetal1", 1206.06, 550.0],
    ["TopMetal1", 1281.66, 550.0], ["TopMetal1", 1357.26, 550.0], ["TopMetal1", 1432.86, 550.0], ["TopMetal1", 1508.46, 550.0],
    ["TopMetal1", 1584.06, 550.0], ["TopMetal1", 1659.66, 550.0], ["TopMetal1", 1735.26, 550.0], ["TopMetal1", 1810.86, 550.0],
    ["TopMetal1", 1886.46, 550.0], ["TopMetal1", 1962.06, 550.0], ["TopMetal1", 2037.66, 550.0], ["TopMetal1", 2113.26, 550.0],
    ["TopMetal1", 72.06, 650.0], ["TopMetal1", 147.66, 650.0], ["TopMetal1", 223.26, 650.0], ["TopMetal1", 298.86, 650.0],
    ["TopMetal1", 374.46, 650.0], ["TopMetal1", 450.06, 650.0], ["TopMetal1", 525.66, 650.0], ["TopMetal1", 601.26, 650.0],
    ["TopMetal1", 676.86, 650.0], ["TopMetal1", 752.46, 650.0], ["TopMetal1", 828.06, 650.0], ["TopMetal1", 903.66, 650.0],
    ["TopMetal1", 979.26, 650.0], ["TopMetal1", 1054.86, 650.0], ["TopMetal1", 1130.46, 650.0], ["TopMetal1", 1206.06, 650.0],
    ["TopMetal1", 1281.66, 650.0], ["TopMetal1", 1357.26, 650.0], ["TopMetal1", 1432.86, 650.0], ["TopMetal1", 1508.46, 650.0],
    ["TopMetal1", 1584.06, 650.0], ["TopMetal1", 1659.66, 650.0], ["TopMetal1", 1735.26, 650.0], ["TopMetal1", 1810.86, 650.0],
    ["TopMetal1", 1886.46, 650.0], ["TopMetal1", 1962.06, 650.0], ["TopMetal1", 2037.66, 650.0], ["TopMetal1", 2113.26, 650.0],
    ["TopMetal1", 72.06, 750.0], ["TopMetal1", 147.66, 750.0], ["TopMetal1", 223.26, 750.0], ["TopMetal1", 298.86, 750.0],
    ["TopMetal1", 374.46, 750.0], ["TopMetal1", 450.06, 750.0], ["TopMetal1", 525.66, 750.0], ["TopMetal1", 601.26, 750.0],
    ["TopMetal1", 676.86, 750.0], ["TopMetal1", 752.46, 750.0], ["TopMetal1", 828.06, 750.0], ["TopMetal1", 903.66, 750.0],
    ["TopMetal1", 979.26, 750.0], ["TopMetal1", 1054.86, 750.0], ["TopMetal1", 1130.46, 750.0], ["TopMetal1", 1206.06, 750.0],
    ["TopMetal1", 1281.66, 750.0], ["TopMetal1", 1357.26, 750.0], ["TopMetal1", 1432.86, 750.0], ["TopMetal1", 1508.46, 750.0],
    ["TopMetal1", 1584.06, 750.0], ["TopMetal1", 1659.66, 750.0], ["TopMetal1", 1735.26, 750.0], ["TopMetal1", 1810.86, 750.0],
    ["TopMetal1", 1886.46, 750.0], ["TopMetal1", 1962.06, 750.0], ["TopMetal1", 2037.66, 750.0], ["TopMetal1", 2113.26, 750.0],
    ["TopMetal1", 72.06, 850.0], ["TopMetal1", 147.66, 850.0], ["TopMetal1", 223.26, 850.0], ["TopMetal1", 298.86, 850.0],
    ["TopMetal1", 374.46, 850.0], ["TopMetal1", 450.06, 850.0], ["TopMetal1", 525.66, 850.0], ["TopMetal1", 601.26, 850.0],
    ["TopMetal1", 676.86, 850.0], ["TopMetal1", 752.46, 850.0], ["TopMetal1", 828.06, 850.0], ["TopMetal1", 903.66, 850.0],
    ["TopMetal1", 979.26, 850.0], ["TopMetal1", 1054.86, 850.0], ["TopMetal1", 1130.46, 850.0], ["TopMetal1", 1206.06, 850.0],
    ["TopMetal1", 1281.66, 850.0], ["TopMetal1", 1357.26, 850.0], ["TopMetal1", 1432.86, 850.0], ["TopMetal1", 1508.46, 850.0],
    ["TopMetal1", 1584.06, 850.0], ["TopMetal1", 1659.66, 850.0], ["TopMetal1", 1735.26, 850.0], ["TopMetal1", 1810.86, 850.0],
    ["TopMetal1", 1886.46, 850.0], ["TopMetal1", 1962.06, 850.0], ["TopMetal1", 2037.66, 850.0], ["TopMetal1", 2113.26, 850.0],
    ["TopMetal1", 72.06, 950.0], ["TopMetal1", 147.66, 950.0], ["TopMetal1", 223.26, 950.0], ["TopMetal1", 298.86, 950.0],
    ["TopMetal1", 374.46, 950.0], ["TopMetal1", 450.06, 950.0], ["TopMetal1", 525.66, 950.0], ["TopMetal1", 601.26, 950.0],
    ["TopMetal1", 676.86, 950.0], ["TopMetal1", 752.46, 950.0], ["TopMetal1", 828.06, 950.0], ["TopMetal1", 903.66, 950.0],
    ["TopMetal1", 979.26, 950.0], ["TopMetal1", 1054.86, 950.0], ["TopMetal1", 1130.46, 950.0], ["TopMetal1", 1206.06, 950.0],
    ["TopMetal1", 1281.66, 950.0], ["TopMetal1", 1357.26, 950.0], ["TopMetal1", 1432.86, 950.0], ["TopMetal1", 1508.46, 950.0],
    ["TopMetal1", 1584.06, 950.0], ["TopMetal1", 1659.66, 950.0], ["TopMetal1", 1735.26, 950.0], ["TopMetal1", 1810.86, 950.0],
    ["TopMetal1", 1886.46, 950.0], ["TopMetal1", 1962.06, 950.0], ["TopMetal1", 2037.66, 950.0], ["TopMetal1", 2113.26, 950.0],
    ["TopMetal1", 72.06, 1050.0], ["TopMetal1", 147.66, 1050.0], ["TopMetal1", 223.26, 1050.0], ["TopMetal1", 298.86, 1050.0],
    ["TopMetal1", 374.46, 1050.0], ["TopMetal1", 450.06, 1050.0], ["TopMetal1", 525.66, 1050.0], ["TopMetal1", 601.26, 1050.0],
    ["TopMetal1", 676.86, 1050.0], ["TopMetal1", 752.46, 1050.0], ["TopMetal1", 828.06, 1050.0], ["TopMetal1", 903.66, 1050.0],
    ["TopMetal1", 979.26, 1050.0], ["TopMetal1", 1054.86, 1050.0], ["TopMetal1", 1130.46, 1050.0], ["TopMetal1", 1206.06, 1050.0],
    ["TopMetal1", 1281.66, 1050.0], ["TopMetal1", 1357.26, 1050.0], ["TopMetal1", 1432.86, 1050.0], ["TopMetal1", 1508.46, 1050.0],
    ["TopMetal1", 1584.06, 1050.0], ["TopMetal1", 1659.66, 1050.0], ["TopMetal1", 1735.26, 1050.0], ["TopMetal1", 1810.86, 1050.0],
    ["TopMetal1", 1886.46, 1050.0], ["TopMetal1", 1962.06, 1050.0], ["TopMetal1", 2037.66, 1050.0], ["TopMetal1", 2113.26, 1050.0],
]
sources.VSS = [
    ["TopMetal1", 34.26, 100.0], ["TopMetal1", 109.86, 100.0], ["TopMetal1", 185.46, 100.0], ["TopMetal1", 261.06, 100.0],
    ["TopMetal1", 336.66, 100.0], ["TopMetal1", 412.26, 100.0], ["TopMetal1", 487.86, 100.0], ["TopMetal1", 563.46, 100.0],
    ["TopMetal1", 639.06, 100.0], ["TopMetal1", 714.66, 100.0], ["TopMetal1", 790.26, 100.0], ["TopMetal1", 865.86, 100.0],
    ["TopMetal1", 941.46, 100.0], ["TopMetal1", 1017.06, 100.0], ["TopMetal1", 1092.66, 100.0], ["TopMetal1", 1168.26, 100.0],
    ["TopMetal1", 1243.86, 100.0], ["TopMetal1", 1319.46, 100.0], ["TopMetal1", 1395.06, 100.0], ["TopMetal1", 1470.66, 100.0],
    ["TopMetal1", 1546.26, 100.0], ["TopMetal1", 1621.86, 100.0], ["TopMetal1", 1697.46, 100.0], ["TopMetal1", 1773.06, 100.0],
    ["TopMetal1", 1848.66, 100.0], ["TopMetal1", 1924.26, 100.0], ["TopMetal1", 1999.86, 100.0], ["TopMetal1", 2075.46, 100.0],
    ["TopMetal1", 34.26, 200.0], ["TopMetal1", 109.86, 200.0], ["TopMetal1", 185.46, 200.0], ["TopMetal1", 261.06, 200.0],
    ["TopMetal1", 336.66, 200.0], ["TopMetal1", 412.26, 200.0], ["TopMetal1", 487.86, 200.0], ["TopMetal1", 563.46, 200.0],
    ["TopMetal1", 639.06, 200.0], ["TopMetal1", 714.66, 200.0], ["TopMetal1", 790.26, 200.0], ["TopMetal1", 865.86, 200.0],
    ["TopMetal1", 941.46, 200.0], ["TopMetal1", 1017.06, 200.0], ["TopMetal1", 1092.66, 200.0], ["TopMetal1", 1168.26, 200.0],
    ["TopMetal1", 1243.86, 200.0], ["TopMetal1", 1319.46, 200.0], ["TopMetal1", 1395.06, 200.0], ["TopMetal1", 1470.66, 200.0],
    ["TopMetal1", 1546.26, 200.0], ["TopMetal1", 1621.86, 200.0], ["TopMetal1", 1697.46, 200.0], ["TopMetal1", 1773.06, 200.0],
    ["TopMetal1", 1848.66, 200.0], ["TopMetal1", 1924.26, 200.0], ["TopMetal1", 1999.86, 200.0], ["TopMetal1", 2075.46, 200.0],
    ["TopMetal1", 34.26, 300.0], ["TopMetal1", 109.86, 300.0], ["TopMetal1", 185.46, 300.0], ["TopMetal1", 261.06, 300.0],
    ["TopMetal1", 336.66, 300.0], ["TopMetal1", 412.26, 300.0], ["TopMetal1", 487.86, 300.0], ["TopMetal1", 563.46, 300.0],
    ["TopMetal1", 639.06, 300.0], ["TopMetal1", 714.66, 300.0], ["TopMetal1", 790.26, 300.0], ["TopMetal1", 865.86, 300.0],
    ["TopMetal1", 941.46, 300.0], ["TopMetal1", 1017.06, 300.0], ["TopMetal1", 1092.66, 300.0], ["TopMetal1", 1168.26, 300.0],
    ["TopMetal1", 1243.86, 300.0], ["TopMetal1", 1319.46, 300.0], ["TopMetal1", 1395.06, 300.0], ["TopMetal1", 1470.66, 300.0],
    ["TopMetal1", 1546.26, 300.0], ["TopMetal1", 1621.86, 300.0], ["TopMetal1", 1697.46, 300.0], ["TopMetal1", 1773.06, 300.0],
    ["TopMetal1", 1848.66, 300.0], ["TopMetal1", 1924.26, 300.0], ["TopMetal1", 1999.86, 300.0], ["TopMetal1", 2075.46, 300.0],
    ["TopMetal1", 34.26, 400.0], ["TopMetal1", 109.86, 400.0], ["TopMetal1", 185.46, 400.0], ["TopMetal1", 261.06, 400.0],
    ["TopMetal1", 336.66, 400.0], ["TopMetal1", 412.26, 400.0], ["TopMetal1", 487.86, 400.0], ["TopMetal1", 563.46, 400.0],
    ["TopMetal1", 639.06, 400.0], ["TopMetal1", 714.66, 400.0], ["TopMetal1", 790.26, 400.0], ["TopMetal1", 865.86, 400.0],
    ["TopMetal1", 941.46, 400.0], ["TopMetal1", 1017.06, 400.0], ["TopMetal1", 1092.66, 400.0], ["TopMetal1", 1168.26, 400.0],
    ["TopMetal1", 1243.86, 400.0], ["TopMetal1", 1319.46, 400.0], ["TopMetal1", 1395.06, 400.0], ["TopMetal1", 1470.66, 400.0],
    ["TopMetal1", 1546.26, 400.0], ["TopMetal1", 1621.86, 400.0], ["TopMetal1", 1697.46, 400.0], ["TopMetal1", 1773.06, 400.0],
    ["TopMetal1", 1848.66, 400.0], ["TopMetal1", 1924.26, 400.0], ["TopMetal1", 1999.86, 400.0], ["TopMetal1", 2075.46, 400.0],
    ["TopMetal1", 34.26, 500.0], ["TopMetal1", 109.86, 500.0], ["TopMetal1", 185.46, 500.0], ["TopMetal1", 261.06, 500.0],
    ["TopMetal1", 336.66, 500.0], ["TopMetal1", 412.26, 500.0], ["TopMetal1", 487.86, 500.0], ["TopMetal1", 563.46, 500.0],
    ["TopMetal1", 639.06, 500.0], ["TopMetal1", 714.66, 500.0], ["TopMetal1", 790.26, 500.0], ["TopMetal1", 865.86, 500.0],
    ["TopMetal1", 941.46, 500.0], ["TopMetal1", 1017.06, 500.0], ["TopMetal1", 1092.66, 500.0], ["TopMetal1", 1168.26, 500.0],
    ["TopMetal1", 1243.86, 500.0], ["TopMetal1", 1319.46, 500.0], ["TopMetal1", 1395.06, 500.0], ["TopMetal1", 1470.66, 500.0],
    ["TopMetal1", 1546.26, 500.0], ["TopMetal1", 1621.86, 500.0], ["TopMetal1", 1697.46, 500.0], ["TopMetal1", 1773.06, 500.0],
    ["TopMetal1", 1848.66, 500.0], ["TopMetal1", 1924.26, 500.0], ["TopMetal1", 1999.86, 500.0], ["TopMetal1", 2075.46, 500.0],
    ["TopMetal1", 34.26, 600.0], ["TopMetal1", 109.86, 600.0], ["TopMetal1", 185.46, 600.0], ["TopMetal1", 261.06, 600.0],
    ["TopMetal1", 336.66, 600.0], ["TopMetal1", 412.26, 600.0], ["TopMetal1", 487.86, 600.0], ["TopMetal1", 563.46, 600.0],
    ["TopMetal1", 639.06, 600.0], ["TopMetal1", 714.66, 600.0], ["TopMetal1", 790.26, 600.0], ["TopMetal1", 865.86, 600.0],
    ["TopMetal1", 941.46, 600.0], ["TopMetal1", 1017.06, 600.0], ["TopMetal1", 1092.66, 600.0], ["TopMetal1", 1168.26, 600.0],
    ["TopMetal1", 1243.86, 600.0], ["TopMetal1", 1319.46, 600.0], ["TopMetal1", 1395.06, 600.0], ["TopMetal1", 1470.66, 600.0],
    ["TopMetal1", 1546.26, 600.0], ["TopMetal1", 1621.86, 600.0], ["TopMetal1", 1697.46, 600.0], ["TopMetal1", 1773.06, 600.0],
    ["TopMetal1", 1848.66, 600.0], ["TopMetal1", 1924.26, 600.0], ["TopMetal1", 1999.86, 600.0], ["TopMetal1", 2075.46, 600.0],
    ["TopMetal1", 34.26, 700.0], ["TopMetal1", 109.86, 700.0], ["TopMetal1", 185.46, 700.0], ["TopMetal1", 261.06, 700.0],
    ["TopMetal1", 336.66, 700.0], ["TopMetal1", 412.26, 700.0], ["TopMetal1", 487.86, 700.0], ["TopMetal1", 563.46, 700.0],
    ["TopMetal1", 639.06, 700.0], ["TopMetal1", 714.66, 700.0], ["TopMetal1", 790.26, 700.0], ["TopMetal1", 865.86, 700.0],
    ["TopMetal1", 941.46, 700.0], ["TopMetal1", 1017.06, 700.0], ["TopMetal1", 1092.66, 700.0], ["TopMetal1", 1168.26, 700.0],
    ["TopMetal1", 1243.86, 700.0], ["TopMetal1", 1319.46, 700.0], ["TopMetal1", 1395.06, 700.0], ["TopMetal1", 1470.66, 700.0],
    ["TopMetal1", 1546.26, 700.0], ["TopMetal1", 1621.86, 700.0], ["TopMetal1", 1697.46, 700.0], ["TopMetal1", 1773.06, 700.0],
    ["TopMetal1", 1848.66, 700.0], ["TopMetal1", 1924.26, 700.0], ["TopMetal1", 1999.86, 700.0], ["TopMetal1", 2075.46, 700.0],
    ["TopMetal1", 34.26, 800.0], ["TopMetal1", 109.86, 800.0], ["TopMetal1", 185.46, 800.0], ["TopMetal1", 261.06, 800.0],
    ["TopMetal1", 336.66, 800.0], ["TopMetal1", 412.26, 800.0], ["TopMetal1", 487.86, 800.0], ["TopMetal1", 563.46, 800.0],
    ["TopMetal1", 639.06, 800.0], ["TopMetal1", 714.66, 800.0], ["TopMetal1", 790.26, 800.0], ["TopMetal1", 865.86, 800.0],
    ["TopMetal1", 941.46, 800.0], ["TopMetal1", 1017.06, 800.0], ["TopMetal1", 1092.66, 800.0], ["TopMetal1", 1168.26, 800.0],
    ["TopMetal1", 1243.86, 800.0], ["TopMetal1", 1319.46, 800.0], ["TopMetal1", 1395.06, 800.0], ["TopMetal1", 1470.66, 800.0],
    ["TopMetal1", 1546.26, 800.0], ["TopMetal1", 1621.86, 800.0], ["TopMetal1", 1697.46, 800.0], ["TopMetal1", 1773.06, 800.0],
    ["TopMetal1", 1848.66, 800.0], ["TopMetal1", 1924.26, 800.0], ["TopMetal1", 1999.86, 800.0], ["TopMetal1", 2075.46, 800.0],
    ["TopMetal1", 34.26, 900.0], ["TopMetal1", 109.86, 900.0], ["TopMetal1", 185.46, 900.0], ["TopMetal1", 261.06, 900.0],
    ["TopMetal1", 336.66, 900.0], ["TopMetal1", 412.26, 900.0], ["TopMetal1", 487.86, 900.0], ["TopMetal1", 563.46, 900.0],
    ["TopMetal1", 639.06, 900.0], ["TopMetal1", 714.66, 900.0], ["TopMetal1", 790.26, 900.0], ["TopMetal1", 865.86, 900.0],
    ["TopMetal1", 941.46, 900.0], ["TopMetal1", 1017.06, 900.0], ["TopMetal1", 1092.66, 900.0], ["TopMetal1", 1168.26, 900.0],
    ["TopMetal1", 1243.86, 900.0], ["TopMetal1", 1319.46, 900.0], ["TopMetal1", 1395.06, 900.0], ["TopMetal1", 1470.66, 900.0],
    ["TopMetal1", 1546.26, 900.0], ["TopMetal1", 1621.86, 900.0], ["TopMetal1", 1697.46, 900.0], ["TopMetal1", 1773.06, 900.0],
    ["TopMetal1", 1848.66, 900.0], ["TopMetal1", 1924.26, 900.0], ["TopMetal1", 1999.86, 900.0], ["TopMetal1", 2075.46, 900.0],
    ["TopMetal1", 34.26, 1000.0], ["TopMetal1", 109.86, 1000.0], ["TopMetal1", 185.46, 1000.0], ["TopMetal1", 261.06, 1000.0],
    ["TopMetal1", 336.66, 1000.0], ["TopMetal1", 412.26, 1000.0], ["TopMetal1", 487.86, 1000.0], ["TopMetal1", 563.46, 1000.0],
    ["TopMetal1", 639.06, 1000.0], ["TopMetal1", 714.66, 1000.0], ["TopMetal1", 790.26, 1000.0], ["TopMetal1", 865.86, 1000.0],
    ["TopMetal1", 941.46, 1000.0], ["TopMetal1", 1017.06, 1000.0], ["TopMetal1", 1092.66, 1000.0], ["TopMetal1", 1168.26, 1000.0],
    ["TopMetal1", 1243.86, 1000.0], ["TopMetal1", 1319.46, 1000.0], ["TopMetal1", 1395.06, 1000.0], ["TopMetal1", 1470.66, 1000.0],
    ["TopMetal1", 1546.26, 1000.0], ["TopMetal1", 1621.86, 1000.0], ["TopMetal1", 1697.46, 1000.0], ["TopMetal1", 1773.06, 1000.0],
    ["TopMetal1", 1848.66, 1000.0], ["TopMetal1", 1924.26, 1000.0], ["TopMetal1", 1999.86, 1000.0], ["TopMetal1", 2075.46, 1000.0],
]
