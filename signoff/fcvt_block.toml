# ============================================================================
# fcvt_block.toml : modes, macros, crossings and inserted logic of fcvt
# ============================================================================

# Shared by the sign-off of the design (fcvt.toml) and of the ECO of
# release 1.1 (fcvt_eco.toml), which differ only in their design, netlists
# and layout.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "convert"
sdc  = ["constraints/fcvt.sdc"]
vars = { TIMING_MODE = "convert" }

[[mode]]
name = "bypass"
sdc  = ["constraints/fcvt.sdc"]
vars = { TIMING_MODE = "bypass" }

[[mode]]
name = "shift"
sdc  = ["constraints/fcvt.sdc"]
vars = { TIMING_MODE = "shift" }

[[mode]]
name = "bist"
sdc  = ["constraints/fcvt.sdc"]
vars = { TIMING_MODE = "bist" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# A test holds rst_n and prst_n high through shift and capture, so the
# reset structure is the same in every mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "prst_n"]
reason = "outside pins, asserted asynchronously into fcvt_reset_sync and released through it; the APB side reads rst_n's copy on pclk as data only through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["pd_pgood"]
reason = "outside pin from the power controller, into its two-flop synchronizer"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test pins, held low outside a test"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request$*"]
reason = "four-phase request from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack$*"]
reason = "four-phase acknowledgement from clk into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.access_*"]
reason = "address, direction and write data, held from the request until the acknowledgement falls"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_data*", "u_apb.read_error*"]
reason = "read data and error, held from the acknowledgement until the next request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed, and no register field lies above bit 19 (interface, register map)"

# ----------------------------------------------------------------------------
# Inserted
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are swapped in and stitched in the layout; the RTL ties scan_out low"
