include = "signoff/embedding_cache.limits.toml"
design = "designs/embedding_cache.json"
patience = 3

[files]
synth = "build/embedding_cache/synth/embedding_cache.v"
def = "build/embedding_cache/6_final.def"
gds = "build/embedding_cache/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/embedding_cache.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/embedding_cache.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "codebook_partition"
lef = "build/codebook_partition/views/codebook_partition.lef"
gds = "build/codebook_partition/6_final.gds"
lib = { slow = "build/codebook_partition/views/codebook_partition_SS.lib", typical = "build/codebook_partition/views/codebook_partition_TT.lib", fast = "build/codebook_partition/views/codebook_partition_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into the two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.request", "u_config_registers.acknowledge"]
reason = "register-port request into clk and its acknowledge back into cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_port.address", "u_config_port.write", "u_config_port.write_data"]
reason = "held in cfg_clk port registers from the request until the acknowledge returns, and used only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.read_data"]
to = ["u_config_port.cfg_rdata"]
reason = "held while the acknowledge is high, and captured when the synchronized acknowledge rises"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the stitching drives each partition's scan inputs from the top's chains, and the partition's own equivalence run shows that it ignores them while scan_en is 0"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]",
         "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
         "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
         "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no writable register bit lies in bits 4 to 30 (the register map of the interface specification), so these write data bits are never stored"
