# Sign-off of cyanite_rre with ECO 1, on the patched copy
include = ["signoff/cyanite_rre.limits.toml", "signoff/power_sources.toml"]
name = "cyanite_rre_eco1"
design = "eco/eco1_design.json"

# functional mode first, so it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros, with our own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_host_n"]
reason = "each reset pin is asynchronous to its clock and enters a two-flop synchronizer whose output resets its domain"

# the ECO's own netlist and layout
[files]
synth = "build/eco1/synth/cyanite_rre.v"
def = "build/eco1/final/cyanite_rre.def"
gds = "build/eco1/final/cyanite_rre.gds"

# against the release 1.2 layout as make rebuilds it
[frozen]
start = "build/final/cyanite_rre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# The inverters between the port registers and their port buffers, which the output
# gates make dead: the edit step sweeps them and lists them in edit/swept.txt, from
# which this list was generated.
except = [
  "_047161_", "_047162_", "_047165_", "_047177_", "_047181_", "_047182_", "_047186_", "_047187_",
  "_047189_", "_047190_", "_047198_", "_047201_", "_047205_", "_047206_", "_047208_", "_047210_",
  "_047212_", "_047213_", "_047215_", "_047216_", "_047218_", "_047220_", "_047221_", "_047222_",
  "_047223_", "_047224_", "_047225_", "_047226_", "_047227_", "_047228_", "_047229_", "_047230_",
  "_047231_", "_047232_", "_047233_", "_047234_", "_047235_", "_047236_", "_047237_", "_047238_",
  "_047239_", "_047240_", "_047241_", "_047242_", "_047243_", "_047244_", "_047245_", "_047246_",
  "_047247_", "_047248_", "_047249_", "_047250_", "_047251_", "_047252_", "_047253_", "_047254_",
  "_047255_", "_047256_", "_047257_", "_047258_", "_047259_", "_047260_", "_047261_", "_047262_",
  "_047263_", "_047264_", "_047265_", "_047266_", "_047267_", "_047268_", "_047269_", "_047270_",
  "_047271_", "_047272_", "_047273_", "_047274_", "_047275_", "_047276_", "_047277_", "_047278_",
  "_047279_", "_047280_", "_047281_", "_047282_", "_047283_", "_047284_", "_047285_", "_047286_",
  "_047287_", "_047288_", "_047289_", "_047290_", "_047291_", "_047292_", "_047293_", "_047294_",
  "_047295_", "_047296_", "_047297_", "_047298_", "_047299_", "_047300_", "_047301_", "_047302_",
  "_047303_", "_047304_", "_047305_", "_047306_", "_047307_", "_047308_", "_047309_", "_047310_",
  "_047311_", "_047312_", "_047313_", "_047314_", "_047315_", "_047316_", "_047317_", "_047318_",
  "_047319_", "_047320_", "_047321_", "_047323_", "_047324_", "_047325_", "_047326_", "_047327_",
  "_047328_", "_047329_", "_047330_", "_047331_", "_047332_", "_047333_", "_047334_", "_047335_",
  "_047336_", "_047337_", "_047338_", "_047339_", "_047340_", "_047341_", "_047343_", "_047344_",
  "_047345_", "_047346_", "_047347_", "_047348_", "_047349_", "_047350_", "_047351_", "_047352_",
  "_047353_", "_047354_", "_047355_", "_047356_", "_047357_", "_047358_", "_047359_", "_047360_",
  "_047361_", "_047362_", "_047363_", "_047364_", "_047365_", "_047366_", "_047367_", "_047368_",
  "_047369_", "_047370_", "_047371_", "_047372_", "_047373_", "_047374_", "_047375_", "_047376_",
  "_047377_", "_047378_", "_047379_", "_047380_", "_047381_", "_047382_", "_047383_", "_047384_",
  "_047385_", "_047386_", "_047387_", "_047388_", "_047389_", "_047390_", "_047391_", "_047392_",
  "_047393_", "_047394_", "_047395_", "_047396_", "_047397_", "_047398_", "_047399_", "_047400_",
  "_047401_", "_047402_", "_047404_", "_047405_", "_047406_", "_047407_", "_047408_", "_047409_",
  "_047410_", "_047411_", "_047412_", "_047413_", "_047414_", "_047415_", "_047416_", "_047417_",
  "_047418_", "_047419_", "_047420_", "_047421_", "_047422_", "_047423_", "_047424_", "_047425_",
  "_047426_", "_047427_", "_047428_", "_047429_", "_047430_", "_047431_", "_047432_", "_047433_",
  "_047434_", "_047435_", "_047436_", "_047437_", "_047438_", "_047439_", "_047440_", "_047441_",
  "_047442_", "_047443_", "_047444_", "_047445_", "_047446_", "_047447_", "_047448_", "_047449_",
  "_047450_", "_047451_", "_047452_", "_047453_", "_047454_", "_047455_", "_047456_", "_047457_",
  "_047458_", "_047459_", "_047460_", "_047461_", "_047462_", "_047463_", "_047464_", "_047465_",
  "_047466_", "_047467_", "_047468_", "_047470_", "_047471_", "_047472_", "_047473_", "_047474_",
  "_047475_", "_047476_", "_047477_", "_047478_", "_047479_", "_047480_", "_047481_", "_047482_",
  "_047483_", "_047484_", "_047485_", "_047486_", "_047487_", "_047488_", "_047489_", "_047491_",
  "_047492_", "_047493_", "_047494_", "_047497_", "_047498_", "_047499_", "_047501_", "_047502_",
  "_047503_", "_047504_", "_047505_", "_047506_", "_047507_", "_047508_", "_047509_", "_047510_",
  "_047511_", "_047512_", "_047513_", "_047515_", "_047516_", "_047517_", "_047518_", "_047519_",
  "_047520_", "_047521_", "_047522_", "_047523_", "_047524_", "_047525_", "_047526_", "_047527_",
  "_047528_", "_047530_", "_047531_", "_047532_", "_047533_", "_047534_", "_047535_", "_047536_",
  "_047537_", "_047538_", "_047539_", "_047540_", "_047541_", "_047542_", "_047543_", "_047544_",
  "_047545_", "_047546_", "_047547_", "_047548_", "_047549_", "_047550_", "_047551_", "_047552_",
  "_047553_", "_047554_", "_047556_", "_047557_", "_047558_", "_047559_", "_047560_", "_047561_",
  "_047562_", "_047563_", "_047564_", "_047565_", "_047566_", "_047567_", "_047568_", "_047570_",
  "_047571_", "_047572_", "_047573_", "_047574_", "_047575_", "_047576_", "_047577_", "_047579_",
  "_047580_", "_047581_", "_047582_", "_047583_", "_047584_", "_047585_", "_047586_", "_047587_",
  "_047589_", "_047590_", "_047591_", "_047592_", "_047593_", "_047595_", "_047597_", "_047600_",
  "_047601_", "_047602_", "_047603_", "_047604_", "_047605_", "_047607_", "_047608_", "_047609_",
  "_047610_", "_047611_", "_047612_", "_047615_", "_047616_", "_047617_", "_047619_", "_047621_",
  "_047622_", "_047623_", "_047624_", "_047625_", "_047626_", "_047627_", "_047628_", "_047631_",
  "_047633_", "_047634_", "_047635_", "_047636_", "_047637_", "_047638_", "_047639_", "_047641_",
  "_047643_", "_047644_", "_047645_", "_047646_", "_047647_", "_047648_", "_047649_", "_047651_",
  "_047652_", "_047653_", "_047654_", "_047660_", "_047661_", "_047662_", "_047663_", "_048178_",
]
reason = "ECO 1 adds the output gates, sweeps the inverters that they leave dead and buffers their nets; the block's edge, its start cells, its clock tree and the power mesh above M7 stay"

# ECO 1's own targets on the frozen figures
#
# 513 output gates and the 7 cells of the out_valid complement, as the patch
# lists them, and up to 26 repair buffers, one for every 20 of the 513 new loads
[[goal]]
figure = "cells_added"
max = 546

# the 432 swept inverters and nothing else
[[goal]]
figure = "cells_removed"
max = 432

# start cells are held with dont_touch through the repair and locked through legalization
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 1,053 nets whose pins the patch changes, and half again for neighbours that the
# router pushes aside
[[goal]]
figure = "nets_rerouted"
max = 1580
