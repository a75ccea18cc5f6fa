# ----------------------------------------------------------------------------
# uci_demux_eco2.toml : sign-off configuration of ECO 2 on release 1.1
# ----------------------------------------------------------------------------

include = "signoff/uci_demux_eco2.limits.toml"
design  = "$build/eco2/design.json"
patience = 3

# The patched RTL and bench are copies under $build/eco2/src, made by make
[vars]
build = "build"

[files]
synth = "$build/eco2/synth/uci_demux.v"
def   = "$build/eco2/final/uci_demux.def"
gds   = "$build/eco2/final/uci_demux.gds"

# ============================================================================
# Frozen release
# ============================================================================

# The ECO starts from the release-1.1 layout that make rebuilds from the
# locked RTL and ECO 1's patches. It may remove only the released cells of
# the cones that the change replaces, listed below by make eco2-except from
# the layout stage's record (changes.txt beside the ECO database); no
# released cell moves or changes size.
[frozen]
start  = "$build/eco1/final/uci_demux.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_097870_", "_098130_", "_098701_", "_098702_", "_098703_", "_098704_", "_098705_", "_098706_",
          "_098707_", "_098708_", "_098709_", "_098710_", "_098711_", "_098712_", "_098713_", "_098714_",
          "_098720_", "_098721_", "_098722_", "_098723_", "_098724_", "_098725_", "_098726_", "_098747_",
          "_098749_", "_098753_", "_098757_", "_098758_", "_098759_", "_098797_", "_098798_", "_098799_",
          "_098800_", "_098801_", "_098802_", "_098803_", "_098804_", "_098805_", "_098806_", "_098807_",
          "_098808_", "_098809_", "_098810_", "_098811_", "_098812_", "_098813_", "_098814_", "_098815_",
          "_098816_", "_098817_", "_098818_", "_098819_", "_098820_", "_098821_", "_098822_", "_098823_",
          "_098824_", "_098825_", "_098826_", "_098827_", "_098828_", "_098829_", "_098830_", "_098831_",
          "_098832_", "_098833_", "_098834_", "_098835_", "_098836_", "_098837_", "_098838_", "_098839_",
          "_098840_", "_098841_", "_098842_", "_098843_", "_098844_", "_098845_", "_098846_", "_098847_",
          "_098848_", "_098849_", "_098850_", "_098851_", "_098852_", "_098853_", "_098854_", "_098855_",
          "_098856_", "_098857_", "_098858_", "_098859_", "_098860_", "_098861_", "_098862_", "_098863_",
          "_098864_", "_098865_", "_098866_", "_098867_", "_098868_", "_098869_", "_098870_", "_098871_",
          "_098872_", "_098873_", "_098874_", "_098875_", "_098876_", "_098884_", "_098885_", "_098886_",
          "_098887_", "_098888_", "_098889_", "_098890_", "_098891_", "_098892_", "_098893_", "_098894_",
          "_098895_", "_098896_", "_098897_", "_098898_", "_098899_", "_098900_", "_098901_", "_098902_",
          "_098903_", "_098904_", "_098905_", "_098906_", "_098907_", "_098908_", "_098909_", "_098910_",
          "_098911_", "_098912_", "_098913_", "_098914_", "_098934_", "_098935_", "_098936_", "_098937_",
          "_098938_", "_098939_", "_098940_", "_098941_", "_098942_", "_098943_", "_098944_", "_098945_",
          "_098946_", "_098947_", "_098948_", "_098949_", "_098951_", "_098952_", "_098953_", "_098954_",
          "_098955_", "_098956_", "_098957_", "_098959_", "_098963_", "_098964_", "_098965_", "_098966_",
          "_098968_", "_098978_", "_098979_", "_098980_", "_099048_", "_099118_", "_099140_", "_099179_",
          "_099221_", "_099248_", "_099250_", "_099341_", "_099719_", "_099722_", "_099728_", "_099730_",
          "_099731_", "_099740_", "_099744_", "_099746_", "_099748_", "_099750_", "_099751_", "_099752_",
          "_099771_", "_099778_", "_099779_", "_099795_", "_099796_", "_099797_", "_099808_", "_099859_",
          "_099860_", "_099878_", "_099888_", "_100006_", "_100103_", "_100115_", "_100120_", "_100121_",
          "_100377_", "_100378_", "_100589_", "_100590_", "_100591_", "_100592_", "_100593_", "_100594_",
          "_100595_", "_100596_", "_100597_", "_100598_", "_100599_", "_100600_", "_100601_", "_100602_",
          "_100604_", "_100606_", "_100607_", "_100608_", "_100609_", "_100611_", "_100612_", "_100613_",
          "_100614_", "_100615_", "_100616_", "_100617_", "_100618_", "_100619_", "_100620_", "_100621_",
          "_100622_", "_100623_", "_100624_", "_100625_", "_100644_", "_100645_", "_100646_", "_100647_",
          "_100648_", "_100649_", "_100650_", "_100674_", "_100677_", "_100679_", "_100705_", "_100722_",
          "_100723_", "_100724_", "_100725_", "_100726_", "_100727_", "_100728_", "_100729_", "_100730_",
          "_100731_", "_100732_", "_100733_", "_101862_", "_102539_", "_102540_", "_102581_", "_102583_",
          "_102584_", "_102598_", "_102599_", "_102654_", "_102656_", "_102660_", "_103421_", "_103423_",
          "_103425_", "_103518_", "_103538_", "_103539_", "_103540_", "_103648_", "_103649_", "_103650_",
          "_103651_", "_103652_", "_103653_", "_106187_", "_106270_", "_106272_", "_106273_", "_106274_",
          "_106275_", "_106276_", "_106279_", "_106280_", "_106281_", "_106282_", "_106285_", "_106286_",
          "_106287_", "_106288_", "_106290_", "_106291_", "_106292_", "_106293_", "_106294_", "_106295_",
          "_106296_", "_106297_", "_106298_", "_106299_", "_106300_", "_106301_", "_106302_", "_106303_",
          "_106304_", "_106305_", "_106306_", "_106307_", "_106308_", "_106309_", "_106310_", "_106948_",
          "_106949_", "_106950_", "_106951_", "_106988_", "_106989_", "_108555_", "_108560_", "_108713_",
          "_110244_", "_110253_", "_110539_", "_110740_", "_110754_", "_111439_", "_111440_", "_111441_",
          "_111442_", "_111455_", "_112223_", "_112864_", "_113016_", "_113019_", "_113020_", "_113259_",
          "_113463_", "_113466_", "_113467_", "_113468_", "_113469_", "_113470_", "_113471_", "_113472_",
          "_113473_", "_113474_", "_113475_", "_113476_", "_113477_", "_113478_", "_113479_", "_113480_",
          "_113481_", "_113483_", "_113484_", "_113491_", "_113493_", "_113494_", "_113496_", "_113497_",
          "_113498_", "_113500_", "_113501_", "_113502_", "_113527_", "_113528_", "_113532_", "_113533_",
          "_113534_", "_113535_", "_113536_", "_113550_", "_113551_", "_113552_", "_113553_", "_114089_",
          "_114090_", "_114091_", "_114092_", "_114099_", "_114100_", "_114101_", "_114104_", "_114105_",
          "_114106_", "_114107_", "_114108_", "_114109_", "_114110_", "_114111_", "_114112_", "_114113_",
          "_114114_", "_114115_", "_114116_", "_114117_", "_114118_", "_114119_", "_114120_", "_114121_",
          "_114122_", "_114123_", "_114124_", "_114125_", "_114126_", "_114129_", "_114130_", "_114131_",
          "_114132_", "_114133_", "_114134_", "_114135_", "_114136_", "_114137_", "_114138_", "_114139_",
          "_114140_", "_114141_", "_114142_", "_114143_", "_114144_", "_114145_", "_114146_", "_114147_",
          "_114148_", "_114149_", "_114150_", "_114151_", "_114152_", "_114153_", "_114154_", "_114155_",
          "_114156_", "_114157_", "_114158_", "_114159_", "_114160_", "_114161_", "_114162_", "_114163_",
          "_114164_", "_114165_", "_114166_", "_114167_", "_114168_", "_114169_", "_114170_", "_114171_",
          "_114172_", "_114173_", "_114174_", "_114175_", "_114176_", "_114177_", "_114178_", "_114179_",
          "_114180_", "_114181_", "_114182_", "_114183_", "_114184_", "_114185_", "_114186_", "_114187_",
          "_114188_", "_114189_", "_114190_", "_114232_", "_114270_", "_114307_", "_114308_", "_114309_",
          "_114463_", "_114464_", "_114506_", "_114508_", "_114510_", "_114517_", "_114518_", "_114519_",
          "_114521_", "_114522_", "_114527_", "_114528_", "_114530_", "_114974_", "_114975_", "_114976_",
          "_114977_", "_114978_", "_114979_", "_114980_", "_114981_", "_114982_", "_114983_", "_114984_",
          "_114985_", "_114986_", "_114987_", "_114988_", "_114989_", "_114990_", "_114991_", "_114992_",
          "_114993_", "_114994_", "_114995_", "_114996_", "_114997_", "_114998_", "_114999_", "_115000_",
          "_115001_", "_115002_", "_115003_", "_115004_", "_115005_", "_115006_", "_115007_", "_115008_",
          "_115009_", "_115010_", "_115011_", "_115012_", "_115013_", "_115014_", "_115015_", "_115016_",
          "_115021_", "_115022_", "_115023_", "_115024_", "_115025_", "_115026_", "_115027_", "_115028_",
          "_115029_", "_115030_", "_115031_", "_115032_", "_115033_", "_115034_", "_115035_", "_115036_",
          "_115037_", "_115038_", "_115039_", "_115040_", "_115041_", "_115042_", "_115043_", "_115044_",
          "_115045_", "_115046_", "_115047_", "_115048_", "_115049_", "_115050_", "_115051_", "_115052_",
          "_115053_", "_115054_", "_115055_", "_115056_", "_115057_", "_115058_", "_115059_", "_115060_",
          "_115061_", "_115062_", "_115063_", "_115064_", "_115065_", "_115066_", "_115067_", "_115068_",
          "_115069_", "_115070_", "_115071_", "_115072_", "_115081_", "_115082_", "_115083_", "_115084_",
          "_115085_", "_115086_", "_115087_", "_115088_", "_115089_", "_115090_", "_115091_", "_115092_",
          "_115093_", "_115094_", "_115095_", "_115096_", "_115097_", "_115098_", "_115099_", "_115100_",
          "_115101_", "_115102_", "_115103_", "_115104_", "_115105_", "_115106_", "_115107_", "_115108_",
          "_115109_", "_115110_", "_115111_", "_115112_", "_115113_", "_115114_", "_115115_", "_115116_",
          "_115117_", "_115118_", "_115119_", "_115120_", "_115121_", "_115122_", "_115123_", "_115124_",
          "_115125_", "_115126_", "_115127_", "_115128_", "_115129_", "_115130_", "_115131_", "_115132_",
          "_115133_", "_115134_", "_115135_", "_115136_", "_115137_", "_115138_", "_115139_", "_115140_",
          "_115141_", "_115142_", "_115143_", "_115144_", "_115145_", "_115146_", "_115147_", "_115148_",
          "_115149_", "_115150_", "_115151_", "_115152_", "_115153_", "_115154_", "_115155_", "_115156_",
          "_115157_", "_115232_", "_115235_", "_115237_", "_115259_", "_115536_", "_115538_", "_115539_",
          "_115779_", "_115781_", "_115782_", "_115783_", "_115799_", "_115800_", "_118765_", "_118768_",
          "_118769_", "_118770_", "_118772_", "_118774_", "_118778_", "_118779_", "_118780_", "_118842_",
          "_119067_", "_119106_", "_119165_", "_119166_", "_119167_", "_119168_", "_119251_", "_119252_",
          "_124405_", "_124406_", "_124407_", "_124408_", "_124409_", "_124410_", "_124411_", "_124412_",
          "_124413_", "_124414_", "_124415_", "_124416_", "_124417_", "_124418_", "_124419_", "_124420_",
          "_124421_", "_124422_", "_124423_", "_124424_", "_124425_", "_124426_", "_124427_", "_124428_",
          "_130407_", "_130500_", "_130517_", "_130649_", "_130650_", "_130651_", "_130652_", "_130653_",
          "_130655_", "_130656_", "_130657_", "_130658_", "_130659_", "_130660_", "_130661_", "_130662_",
          "_130663_", "_130664_", "_130665_", "_130666_", "_130756_", "_130817_", "_130818_", "_130819_",
          "_130820_", "_130821_", "_130822_", "_130825_", "_130826_", "_130827_", "_130828_", "_130829_",
          "_130830_", "_130831_", "_130832_", "_130833_", "_130834_", "_131787_", "_131788_", "_131789_",
          "_131790_", "_131791_", "_131792_", "_131794_", "_131795_", "_131796_", "_131797_", "_131798_",
          "_131799_", "_131800_", "_131801_", "_131802_", "_131803_", "_131804_", "_131805_", "_131806_",
          "_131807_", "_131808_", "_131809_", "_131810_", "_131811_", "_131812_", "_131813_", "_131814_",
          "_131815_", "_131816_", "_131817_", "_131818_", "_131887_", "_131888_", "_131893_", "_132455_",
          "_132456_", "_132457_", "_132459_", "_132460_", "_132461_", "_132463_", "_132464_", "_132465_",
          "_132466_", "_132468_", "_132471_", "_132472_", "_132473_", "_132475_", "_132477_", "_132478_",
          "_132480_", "_132481_", "_132483_", "_132484_", "_132485_", "_132486_", "_132488_", "_132489_",
          "_132490_", "_132493_", "_132494_", "_132495_", "_132496_", "_132497_", "_132498_", "_132499_",
          "_132500_", "_132501_", "_132503_", "_132504_", "_132505_", "_132506_", "_132507_", "_132508_",
          "_132509_", "_132510_", "_132511_", "_132512_", "_132513_", "_132514_", "_132515_", "_132516_",
          "_132517_", "_132518_", "_132519_", "_132520_", "_132521_", "_132522_", "_132523_", "_132524_",
          "_132526_", "_132527_", "_132528_", "_132529_", "_132530_", "_132531_", "_132532_", "_132533_",
          "_132534_", "_132535_", "_132536_", "_132537_", "_132538_", "_132539_", "_132540_", "_132541_",
          "_132542_", "_132543_", "_132544_", "_132547_", "_132549_", "_132550_", "_132551_", "_132552_",
          "_132553_", "_132554_", "_132555_", "_132556_", "_132557_", "_132558_", "_132559_", "_132560_",
          "_132561_", "_132562_", "_132563_", "_132564_", "_132565_", "_132566_", "_132567_", "_132568_",
          "_132569_", "_132570_", "_132571_", "_132572_", "_132573_", "_132574_", "_132575_", "_132576_",
          "_132577_", "_132578_", "_132579_", "_132580_", "_132581_", "_132582_", "_132583_", "_132584_",
          "_132585_", "_132586_", "_132587_", "_132588_", "_132589_", "_132590_", "_132591_", "_132592_",
          "_132593_", "_132594_", "_132595_", "_132596_", "_132597_", "_132598_", "_132599_", "_132600_",
          "_132601_", "_132602_", "_132603_", "_132604_", "_132605_", "_132606_", "_132607_", "_132608_",
          "_132609_", "_132610_", "_132611_", "_132612_", "_132613_", "_132614_", "_132615_", "_132616_",
          "_132617_", "_132618_", "_132619_", "_132620_", "_132621_", "_132622_", "_132623_", "_132624_",
          "_132625_", "_132626_", "_132632_", "_132633_", "_132639_", "_132660_", "_132661_", "_132667_",
          "_132668_", "_132671_", "_132672_", "_132676_", "_132677_", "_132678_", "_132679_", "_132680_",
          "_132681_", "_132682_", "_132683_", "_132684_", "_132685_", "_132686_", "_132687_", "_132690_",
          "_132694_", "_132695_", "_132696_", "_132697_", "_132698_", "_132701_", "_132702_", "_132704_",
          "_132744_", "_132745_", "_132746_", "_132747_", "_132748_", "_132749_", "_132750_", "_132751_",
          "_132752_", "_132753_", "_132754_", "_132755_", "_132756_", "_132757_", "_132758_", "_132761_",
          "_132762_", "_132763_", "_132764_", "_132765_", "_132766_", "_132767_", "_132768_", "_132769_",
          "_132770_", "_132771_", "_132772_", "_132773_", "_132774_", "_132775_", "_132776_", "_132777_",
          "_132778_", "_132779_", "_132780_", "_132781_", "_132782_", "_132783_", "_132784_", "_132785_",
          "_132786_", "_132787_", "_132788_", "_132789_", "_132790_", "_132795_", "_132798_", "_132800_",
          "_133030_", "_133492_", "_133493_", "_133551_", "_133618_", "_133637_", "_133661_", "_133664_",
          "_133665_", "_133671_", "_133673_", "_133674_", "_133675_", "_133751_", "_133768_", "_134042_",
          "_134043_", "_134044_", "_134045_", "_134046_", "_134047_", "_134363_", "_134619_", "_134620_",
          "_134621_", "_134622_", "_134623_", "_134636_", "_134809_", "_134810_", "_134811_", "_134812_",
          "_134813_", "_134814_", "_134815_", "_134817_", "_134818_", "_134819_", "_134820_", "_134821_",
          "_134822_", "_134823_", "_134824_", "_134825_", "_134827_", "_135088_", "_135107_", "_135847_",
          "_135848_", "_135849_", "_135850_", "_135877_", "_135878_", "_135904_", "_135973_", "_135974_",
          "_135975_", "_135976_", "_135977_", "_135978_", "_135984_", "_135997_", "_136001_", "_136002_",
          "_136003_", "_136004_", "_136005_", "_136006_", "_136007_", "_136008_", "_136009_", "_136010_",
          "_136011_", "_136012_", "_136013_", "_136014_", "_136015_", "_136016_", "_136017_", "_136018_",
          "_136019_", "_136020_", "_136021_", "_136022_", "_136023_", "_136024_", "_136025_", "_136176_",
          "_136177_", "_136178_", "_136179_", "_136180_", "_136181_", "_136185_", "_136186_", "_136187_",
          "_136188_", "_136189_", "_136190_", "_136191_", "_136192_", "_136193_", "_136195_", "_136196_",
          "_136197_", "_136198_", "_136199_", "_136200_", "_136201_", "_136202_", "_136203_", "_136204_",
          "_136208_", "_136209_", "_136210_", "_136211_", "_136212_", "_136213_", "_136217_", "_136218_",
          "_136219_", "_136220_", "_136221_", "_136222_", "_136225_", "_136226_", "_136227_", "_136228_",
          "_136229_", "_136230_", "_136231_", "_136232_", "_136233_", "_136235_", "_136236_", "_136245_",
          "_136246_", "_136780_", "_136781_", "_136783_", "_136784_", "_136866_", "_137286_", "_137295_",
          "_137354_", "_137359_", "_137362_", "_137363_", "_137364_", "_137366_", "_137367_", "_137368_",
          "_137370_", "_137371_", "_137373_", "_137374_", "_137375_", "_140710_", "_140741_", "_140924_",
          "_140925_", "_140926_", "_141149_", "_141150_", "_141151_", "_141152_", "_141153_", "_141154_",
          "_141157_", "_141158_", "_141159_", "_141160_", "_141161_", "_141162_", "_141163_", "_141164_",
          "_141165_", "_141166_", "_141167_", "_141168_", "_141169_", "_141194_", "_141195_", "_141196_",
          "_141211_", "_141212_", "_141213_", "_141214_", "_141215_", "_141216_", "_141219_", "_141220_",
          "_141221_", "_141222_", "_141223_", "_141224_", "_141225_", "_141226_", "_141227_", "_141228_",
          "_141765_", "_141766_", "_141989_", "_141990_", "_141991_", "_141992_", "_142012_", "_142013_",
          "_142014_", "_142018_", "_142019_", "_142020_", "_142021_", "_142022_", "_142023_", "_142024_",
          "_142026_", "_142736_", "_142920_", "_143874_", "_143894_", "_143895_", "_144674_", "_144675_",
          "_144879_", "_144892_", "_144893_", "_144905_", "_144906_", "_144907_", "_144981_", "_144997_",
          "_145285_", "_147028_", "_147029_", "_147923_", "_147924_", "_147925_", "_147926_", "_147927_",
          "_147928_", "_148316_", "_148317_", "_148320_", "_148321_", "_150117_", "_150118_", "_150119_",
          "_150120_", "_150121_", "_150122_", "_150134_", "_150168_", "_150169_", "_150170_", "_150171_",
          "_150172_", "_150173_", "_150174_", "_150175_", "_150176_", "_150177_", "_150178_", "_150179_",
          "_150180_", "_150181_", "_150182_", "_150183_", "_150184_", "_150197_", "_150234_", "_150235_",
          "_150239_", "_150240_", "_150242_", "_150243_", "_150244_", "_150245_", "_150246_", "_150247_",
          "_150248_", "_150249_", "_150250_", "_150251_", "_150252_", "_150253_", "_150254_", "_150255_",
          "_150256_", "_150257_", "_150258_", "_150259_", "_150260_", "_150261_", "_150262_", "_150263_",
          "_150264_", "_150265_", "_150266_", "_150267_", "_150268_", "_150269_", "_150270_", "_150271_",
          "_150272_", "_150273_", "_150274_", "_150275_", "_150276_", "_150277_", "_150278_", "_150279_",
          "_150280_", "_150281_", "_150282_", "_150283_", "_150284_", "_150285_", "_150286_", "_150287_",
          "_150288_", "_150289_", "_150290_", "_150291_", "_150292_", "_150293_", "_150294_", "_150295_",
          "_150296_", "_150297_", "_150298_", "_150299_", "_150300_", "_150301_", "_150302_", "_150303_",
          "_150304_", "_150305_", "_150306_", "_150307_", "_150308_", "_150309_", "_150310_", "_150311_",
          "_150312_", "_150313_", "_150314_", "_150315_", "_150316_", "_150317_", "_150318_", "_150319_",
          "_150320_", "_150321_", "_150322_", "_150323_", "_150324_", "_150325_", "_150326_", "_150327_",
          "_150328_", "_150329_", "_150330_", "_150331_", "_150332_", "_150333_", "_150334_", "_150335_",
          "_150336_", "_150337_", "_150338_", "_150339_", "_150340_", "_150341_", "_150342_", "_150343_",
          "_150344_", "_150345_", "_150346_", "_150347_", "_150348_", "_150349_", "_150350_", "_150351_",
          "_150352_", "_150353_", "_150354_", "_150355_", "_150356_", "_150357_", "_150358_", "_150359_",
          "_150360_", "_150361_", "_150362_", "_150363_", "_150364_", "_150365_", "_150366_", "_150367_",
          "_150368_", "_150369_", "_150370_", "_150371_", "_150372_", "_150373_", "_150374_", "_150375_",
          "_150376_", "_150377_", "_150378_", "_150379_", "_150380_", "_150381_", "_150382_", "_150383_",
          "_150384_", "_150385_", "_150386_", "_150387_", "_150388_", "_150389_", "_150390_", "_150391_",
          "_150392_", "_150393_", "_150394_", "_150395_", "_150396_", "_150397_", "_150458_", "_150528_",
          "_150529_", "_150538_", "_151158_", "_152002_", "_152003_", "_152006_", "_152007_", "_152008_",
          "_152009_", "_152010_", "_152011_", "_152014_", "_152258_", "_152311_", "_152312_", "_152314_",
          "_152316_", "_152317_", "_152322_", "_152323_", "_152324_", "_152325_", "_152326_", "_152328_",
          "_152329_", "_152330_", "_152331_", "_152333_", "_152334_", "_152335_", "_152336_", "_152337_",
          "_152338_", "_152339_", "_152340_", "_152513_", "_152514_", "_155773_", "_156872_", "_156873_",
          "_156878_", "_156879_", "_156880_", "_156881_", "_156882_", "_156883_", "_156884_", "_156885_",
          "_156886_", "_156887_", "_156888_", "_156889_", "_156890_", "_156891_", "_156892_", "_156893_",
          "_156894_", "_156895_", "_156896_", "_156897_", "_156898_", "_156899_", "_156900_", "_156901_",
          "_156902_", "_156903_", "_156904_", "_156905_", "_156906_", "_156907_", "_156908_", "_156909_",
          "_156910_", "_156911_", "_156912_", "_156913_", "_156914_", "_156915_", "_156916_", "_156917_",
          "_156918_", "_156919_", "_156920_", "_156921_", "_156922_", "_156923_", "_156924_", "_156925_",
          "_156926_", "_156927_", "_156928_", "_156929_", "_156930_", "_156931_", "_156932_", "_156933_",
          "_156934_", "_156935_", "_156936_", "_156937_", "_156938_", "_156939_", "_156940_", "_156941_",
          "_156942_", "_156943_", "_156944_", "_156945_", "_156946_", "_156947_", "_156948_", "_156949_",
          "_156950_", "_156951_", "_156952_", "_156953_", "_156954_", "_156956_", "_156957_", "_156958_",
          "_156959_", "_156960_", "_156961_", "_156962_", "_156963_", "_156964_", "_156965_", "_156966_",
          "_156967_", "_156968_", "_156969_", "_156970_", "_156971_", "_156972_", "_156973_", "_156974_",
          "_156975_", "_156976_", "_156977_", "_156981_", "_157065_", "_157066_", "_157067_", "_157068_",
          "_157069_", "_157070_", "_157071_", "_157072_", "_157074_", "_157075_", "_157076_", "_157078_",
          "_157080_", "_157086_", "_157087_", "_157089_", "_157090_", "_157091_", "_157092_", "_157093_",
          "_157094_", "_157095_", "_157096_", "_157097_", "_157098_", "_157099_", "_157100_", "_157101_",
          "_157102_", "_157103_", "_157104_", "_157105_", "_157106_", "_157107_", "_157108_", "_157109_",
          "_157110_", "_157111_", "_157112_", "_157113_", "_157114_", "_157115_", "_157116_", "_157117_",
          "_157118_", "_157119_", "_157120_", "_157121_", "_157122_", "_157123_", "_157124_", "_157125_",
          "_157126_", "_157127_", "_157128_", "_157129_", "_157130_", "_157131_", "_157132_", "_157133_",
          "_157134_", "_157135_", "_157136_", "_157137_", "_157138_", "_157139_", "_157140_", "_157141_",
          "_157142_", "_157143_", "_157144_", "_157145_", "_157146_", "_157151_", "_157152_", "_157153_",
          "_157155_", "_157156_", "_157157_", "_157158_", "_157159_", "_157160_", "_157161_", "_157162_",
          "_157163_", "_157164_", "_157165_", "_157166_", "_157167_", "_157168_", "_157169_", "_157170_",
          "_157171_", "_157172_", "_157173_", "_157174_", "_157175_", "_157176_", "_157177_", "_157178_",
          "_157179_", "_157180_", "_157181_", "_157182_", "_157183_", "_157184_", "_157185_", "_157186_",
          "_157187_", "_157188_", "_157189_", "_157190_", "_157191_", "_157192_", "_157193_", "_157194_",
          "_157195_", "_157196_", "_157197_", "_157198_", "_157199_", "_157200_", "_157201_", "_157202_",
          "_157203_", "_157204_", "_157205_", "_157206_", "_157207_", "_157208_", "_157209_", "_157210_",
          "_157211_", "_157212_", "_157213_", "_157214_", "_157215_", "_157216_", "_157217_", "_157218_",
          "_157219_", "_157220_", "_157221_", "_157222_", "_157223_", "_157224_", "_157225_", "_157226_",
          "_157227_", "_157228_", "_157229_", "_157230_", "_157231_", "_157232_", "_157233_", "_157234_",
          "_157235_", "_157236_", "_157237_", "_157238_", "_157239_", "_157240_", "_157241_", "_157242_",
          "_157243_", "_157244_", "_157245_", "_157246_", "_157247_", "_157248_", "_157249_", "_157250_",
          "_157251_", "_157252_", "_157253_", "_157254_", "_157258_", "_157259_", "_157260_", "_157261_",
          "_157262_", "_157263_", "_157264_", "_157265_", "_157266_", "_157267_", "_157268_", "_157269_",
          "_157270_", "_157271_", "_157272_", "_157273_", "_157274_", "_157275_", "_157276_", "_157277_",
          "_157278_", "_157279_", "_157280_", "_157281_", "_157282_", "_157283_", "_157284_", "_157285_",
          "_157286_", "_157287_", "_157288_", "_157289_", "_157290_", "_157291_", "_157292_", "_157293_",
          "_157294_", "_157295_", "_157296_", "_157297_", "_157298_", "_157299_", "_157300_", "_157301_",
          "_157302_", "_157303_", "_157304_", "_157305_", "_157306_", "_157307_", "_157308_", "_157309_",
          "_157310_", "_157311_", "_157312_", "_157313_", "_157314_", "_157315_", "_157316_", "_157317_",
          "_157318_", "_157319_", "_157320_", "_157321_", "_157322_", "_157323_", "_157324_", "_157325_",
          "_157326_", "_157327_", "_157328_", "_157329_", "_157330_", "_157331_", "_157332_", "_157333_",
          "_157334_", "_157335_", "_157336_", "_157337_", "_157338_", "_157339_", "_157340_", "_157341_",
          "_157342_", "_157343_", "_157344_", "_157345_", "_157346_", "_157347_", "_157348_", "_157349_",
          "_157350_", "_157351_", "_157352_", "_157353_", "_157354_", "_157355_", "_157356_", "_157357_",
          "_157358_", "_157359_", "_157360_", "_157361_", "_157362_", "_157363_", "_157364_", "_157365_",
          "_157366_", "_157367_", "_157368_", "_157369_", "_157370_", "_157371_", "_157372_", "_157373_",
          "_157374_", "_157375_", "_157376_", "_157377_", "_157378_", "_157379_", "_157380_", "_157381_",
          "_157382_", "_157383_", "_157384_", "_157385_", "_157386_", "_157387_", "_157388_", "_157389_",
          "_157390_", "_157391_", "_157392_", "_157393_", "_157394_", "_157395_", "_157396_", "_157397_",
          "_157398_", "_157399_", "_157400_", "_157401_", "_157402_", "_157403_", "_157405_", "_157431_",
          "_157702_", "_157703_", "_157704_", "_157705_", "_157706_", "_157707_", "_157708_", "_157709_",
          "_157710_", "_157711_", "_157714_", "_157721_", "_157723_", "_157724_", "_157725_", "_157726_",
          "_157727_", "_157728_", "_157729_", "_157730_", "_157731_", "_157732_", "_157733_", "_157734_",
          "_157735_", "_157736_", "_157738_", "_157739_", "_157740_", "_157741_", "_157742_", "_157743_",
          "_157744_", "_157745_", "_157746_", "_157747_", "_157748_", "_157750_", "_157751_", "_157752_",
          "_157755_", "_157760_", "_157761_", "_157762_", "_157763_", "_157764_", "_157765_", "_157766_",
          "_157767_", "_157768_", "_157769_", "_157770_", "_157771_", "_157773_", "_157774_", "_157775_",
          "_157776_", "_157777_", "_157778_", "_157779_", "_157781_", "_157784_", "_157786_", "_157788_",
          "_157789_", "_157802_", "_157803_", "_157804_", "_157805_", "_157806_", "_157807_", "_157808_",
          "_157809_", "_157811_", "_157812_", "_157815_", "_157816_", "_157817_", "_157818_", "_157819_",
          "_157820_", "_157821_", "_157822_", "_159551_", "_159555_", "_159556_", "_159568_", "_159573_",
          "_159574_", "_159575_", "_159576_", "_159578_", "_159579_", "_159580_", "_159581_", "_159585_",
          "_159586_", "_159587_", "_159588_", "_159589_", "_159590_", "_159591_", "_159592_", "_159593_",
          "_159594_", "_159595_", "_159596_", "_159597_", "_159598_", "_159599_", "_159600_", "_159601_",
          "_159602_", "_159603_", "_159604_", "_159605_", "_159606_", "_159607_", "_159608_", "_159609_",
          "_159610_", "_159611_", "_159612_", "_159613_", "_159614_", "_159745_", "_159755_", "_159756_",
          "_159757_", "_159758_", "_159759_", "_159760_", "_159761_", "_159762_", "_159763_", "_159764_",
          "_159765_", "_159766_", "_159767_", "_159768_", "_159769_", "_159770_", "_159771_", "_159772_",
          "_159773_", "_159774_", "_159775_", "_159776_", "_159777_", "_159778_", "_159779_", "_159780_",
          "_159781_", "_159782_", "_159783_", "_159784_", "_159785_", "_159786_", "_159787_", "_159788_",
          "_159789_", "_159790_", "_159791_", "_159792_", "_159793_", "_159794_", "_159795_", "_159796_",
          "_159797_", "_159798_", "_159799_", "_159800_", "_159801_", "_159802_", "_159803_", "_159804_",
          "_159805_", "_159806_", "_159807_", "_159808_", "_159809_", "_159810_", "_159811_", "_159812_",
          "_159813_", "_159814_", "_159815_", "_159816_", "_159817_", "_159818_", "_159819_", "_159820_",
          "_159821_", "_159822_", "_159823_", "_159824_", "_159825_", "_159826_", "_159827_", "_159828_",
          "_159829_", "_159830_", "_159831_", "_159832_", "_159833_", "_159834_", "_159835_", "_159836_",
          "_159837_", "_159838_", "_159839_", "_159840_", "_159841_", "_159842_", "_159843_", "_159844_",
          "_159845_", "_159846_", "_159847_", "_159848_", "_159852_", "_159853_", "_159854_", "_159855_",
          "_159856_", "_159857_", "_159858_", "_159861_", "_159863_", "_159864_", "_159865_", "_159866_",
          "_159867_", "_159868_", "_159984_", "_159985_", "_159986_", "_160027_", "_160028_", "_160085_",
          "_160086_", "_160087_", "_160089_", "_160090_", "_160092_", "_160093_", "_160095_", "_160096_",
          "_160097_", "_160098_", "_160101_", "_160102_", "_160117_", "_160118_", "_160119_", "_160120_",
          "_160121_", "_160122_", "_160123_", "_160124_", "_160125_", "_160126_", "_160127_", "_160128_",
          "_160129_", "_160136_", "_160138_", "_160571_", "_160572_", "_160573_", "_160574_", "_160575_",
          "_160576_", "_160577_", "_160579_", "_160582_", "_160590_", "_160591_", "_161288_", "_161289_",
          "_161290_", "_161291_", "_161292_", "_161293_", "_161294_", "_161295_", "_161296_", "_161298_",
          "_161301_", "_161304_", "_161305_", "_161306_", "_162549_", "_162550_", "_162551_", "_162552_",
          "_162553_", "_162554_", "_162555_", "_162556_", "_162557_", "_162558_", "_162559_", "_162560_",
          "_162561_", "_162562_", "_162563_", "_162564_", "_162565_", "_162566_", "_162567_", "_162568_",
          "_162569_", "_162570_", "_162571_", "_162572_", "_162573_", "_162574_", "_162575_", "_162576_",
          "_162577_", "_162578_", "_162579_", "_162580_", "_162581_", "_162582_", "_162583_", "_162584_",
          "_162585_", "_162586_", "_162587_", "_162588_", "_162589_", "_162590_", "_162591_", "_162592_",
          "_162593_", "_162594_", "_162595_", "_162596_", "_162597_", "_162598_", "_162599_", "_162600_",
          "_162601_", "_162602_", "_162603_", "_162604_", "_162605_", "_162606_", "_162607_", "_162608_",
          "_162609_", "_162610_", "_162611_", "_162612_", "_162613_", "_162614_", "_162615_", "_162616_",
          "_162617_", "_162618_", "_162619_", "_162620_", "_162621_", "_162622_", "_162623_", "_162624_",
          "_162625_", "_162626_", "_162627_", "_162628_", "_162629_", "_162630_", "_162631_", "_162632_",
          "_162633_", "_162634_", "_162635_", "_162636_", "_162637_", "_162638_", "_162639_", "_162640_",
          "_162641_", "_162642_", "_162643_", "_162644_", "_162645_", "_162646_", "_162647_", "_162648_",
          "_162649_", "_162650_", "_162651_", "_162652_", "_162653_", "_162654_", "_162655_", "_162656_",
          "_162657_", "_162658_", "_162659_", "_162660_", "_162661_", "_162662_", "_162663_", "_162664_",
          "_162665_", "_162666_", "_162667_", "_162675_", "_162676_", "_162677_", "_162678_", "_162683_",
          "_163339_", "_163340_", "_163343_", "_163344_", "_163345_", "_163374_", "_164292_", "_164295_",
          "_164296_", "_164528_", "eco1_cell_0", "eco1_cell_1", "eco1_cell_10", "eco1_cell_100", "eco1_cell_101", "eco1_cell_102",
          "eco1_cell_103", "eco1_cell_104", "eco1_cell_105", "eco1_cell_106", "eco1_cell_107", "eco1_cell_108", "eco1_cell_109", "eco1_cell_11",
          "eco1_cell_110", "eco1_cell_111", "eco1_cell_112", "eco1_cell_113", "eco1_cell_115", "eco1_cell_116", "eco1_cell_117", "eco1_cell_118",
          "eco1_cell_119", "eco1_cell_12", "eco1_cell_120", "eco1_cell_121", "eco1_cell_122", "eco1_cell_123", "eco1_cell_124", "eco1_cell_125",
          "eco1_cell_126", "eco1_cell_127", "eco1_cell_128", "eco1_cell_129", "eco1_cell_13", "eco1_cell_130", "eco1_cell_131", "eco1_cell_132",
          "eco1_cell_133", "eco1_cell_134", "eco1_cell_135", "eco1_cell_136", "eco1_cell_137", "eco1_cell_138", "eco1_cell_139", "eco1_cell_14",
          "eco1_cell_140", "eco1_cell_141", "eco1_cell_15", "eco1_cell_16", "eco1_cell_17", "eco1_cell_18", "eco1_cell_2", "eco1_cell_22",
          "eco1_cell_23", "eco1_cell_24", "eco1_cell_25", "eco1_cell_26", "eco1_cell_29", "eco1_cell_3", "eco1_cell_30", "eco1_cell_31",
          "eco1_cell_32", "eco1_cell_33", "eco1_cell_34", "eco1_cell_35", "eco1_cell_37", "eco1_cell_38", "eco1_cell_39", "eco1_cell_4",
          "eco1_cell_40", "eco1_cell_41", "eco1_cell_42", "eco1_cell_43", "eco1_cell_44", "eco1_cell_45", "eco1_cell_46", "eco1_cell_47",
          "eco1_cell_48", "eco1_cell_49", "eco1_cell_5", "eco1_cell_50", "eco1_cell_51", "eco1_cell_52", "eco1_cell_53", "eco1_cell_54",
          "eco1_cell_55", "eco1_cell_56", "eco1_cell_57", "eco1_cell_6", "eco1_cell_60", "eco1_cell_61", "eco1_cell_62", "eco1_cell_63",
          "eco1_cell_64", "eco1_cell_65", "eco1_cell_66", "eco1_cell_67", "eco1_cell_7", "eco1_cell_77", "eco1_cell_79", "eco1_cell_8",
          "eco1_cell_80", "eco1_cell_81", "eco1_cell_82", "eco1_cell_83", "eco1_cell_84", "eco1_cell_85", "eco1_cell_86", "eco1_cell_87",
          "eco1_cell_88", "eco1_cell_89", "eco1_cell_9", "eco1_cell_90", "eco1_cell_91", "eco1_cell_92", "eco1_cell_93", "eco1_cell_94",
          "eco1_cell_95", "eco1_cell_96", "eco1_cell_97", "eco1_cell_98", "eco1_cell_99", "entry_generation*0*$_SDFFE_PP0P_", "entry_generation*1*$_SDFFE_PP0P_", "hold16035",
          "hold16036", "hold16037", "hold16038", "hold16039", "hold16040", "hold16043", "hold16044", "hold16045",
          "hold16046", "hold16049", "hold16050", "hold16051", "hold16052", "hold16053", "hold16054", "hold16055",
          "hold16056", "hold16061", "hold16062", "hold16063", "hold16064", "hold16069", "hold16070", "hold16071",
          "hold16072", "hold16073", "hold16074", "hold16077", "hold16078", "hold16079", "hold16080", "hold16081",
          "hold16082", "hold16083", "hold16084", "hold16085", "hold16086", "hold16087", "hold16088", "hold16091",
          "hold16092", "hold16093", "hold16094", "hold16095", "hold16096", "hold16097", "hold16098", "hold16101",
          "hold16102", "hold16103", "hold16104", "hold16105", "hold16106", "hold16107", "hold16108", "hold16111",
          "hold16112", "hold16113", "hold16114", "hold16115", "hold16116", "hold16117", "hold16118", "hold16119",
          "hold16120", "hold16121", "hold16122", "hold16123", "hold16125", "hold16126", "hold16127", "hold16128",
          "hold16130", "hold16131", "hold16132", "hold16133", "hold16134", "hold16135", "hold16136", "hold16137",
          "hold16139", "hold16140", "hold16141", "hold16142", "hold16144", "hold16146", "hold16147", "hold16148",
          "hold16149", "hold16151", "hold16152", "hold16155", "hold16156", "hold16157", "hold16158", "hold16159",
          "hold16160", "hold16161", "hold16163", "hold16164", "hold16165", "hold16166", "hold16167", "hold16168",
          "hold16170", "hold16172", "hold16173", "hold16175", "hold16176", "hold16181", "hold16182", "hold16185",
          "hold16186", "hold16187", "hold16188", "hold16189", "hold16190", "hold16192", "hold16195", "hold16201",
          "hold16203", "hold16206", "hold16207", "hold16208", "hold16209", "hold16210", "hold16216", "hold16220",
          "hold16855", "ldpc_begun*0*$_SDFFE_PP0P_", "ldpc_begun*1*$_SDFFE_PP0P_", "ldpc_started_last*0*$_SDFF_PP0_", "ldpc_started_last*1*$_SDFF_PP0_", "load_slew10275", "polar_started*0*$_SDFFE_PP0P_", "polar_started*1*$_SDFFE_PP0P_",
          "polar_tag_generation*0*$_SDFFE_PP0P_", "polar_tag_generation*1*$_SDFFE_PP0P_", "prior_ldpc_begun*0*$_SDFFE_PP0P_", "prior_ldpc_begun*1*$_SDFFE_PP0P_", "prior_polar_begun*0*$_SDFFE_PP0P_", "prior_polar_begun*1*$_SDFFE_PP0P_", "rebuffer12964", "rebuffer13258",
          "rebuffer13269", "rebuffer13317", "rebuffer13318", "rebuffer13415", "rebuffer13436", "rebuffer13483", "rebuffer13487", "rebuffer13496",
          "rebuffer13920", "rebuffer14038", "rebuffer14040", "rebuffer1679", "rebuffer1758", "rebuffer1759", "rebuffer1760", "rebuffer18494",
          "rebuffer18495", "rebuffer18496", "rebuffer18497", "rebuffer18498", "rebuffer18511", "rebuffer18512", "rebuffer18516", "rebuffer3293",
          "rebuffer3296", "rebuffer3297", "rebuffer3298", "rebuffer3299", "rebuffer3488", "rebuffer3509", "rebuffer3592", "rebuffer3593",
          "rebuffer3594", "rebuffer3595", "rebuffer3596", "rebuffer3597", "rebuffer3598", "rebuffer3599", "rebuffer3600", "rebuffer3601",
          "rebuffer3602", "rebuffer3603", "rebuffer3604", "rebuffer3605", "rebuffer3606", "rebuffer3714", "rebuffer3747", "rebuffer3748",
          "rebuffer3749", "rebuffer3750", "rebuffer3751", "rebuffer3752", "rebuffer3753", "rebuffer3754", "rebuffer3755", "rebuffer3756",
          "rebuffer3757", "rebuffer3758", "rebuffer3759", "rebuffer4299", "rebuffer4300", "rebuffer4301", "rebuffer4302", "rebuffer4303",
          "rebuffer4304", "rebuffer4306", "rebuffer4307", "rebuffer4309", "rebuffer4310", "rebuffer4312", "rebuffer4313", "rebuffer4319",
          "rebuffer4320", "rebuffer4321", "rebuffer4322", "rebuffer4323", "rebuffer4324", "rebuffer4328", "rebuffer4329", "rebuffer4330",
          "rebuffer4331", "rebuffer4332", "rebuffer4626", "rebuffer4632", "rebuffer4635", "rebuffer4636", "rebuffer4646", "rebuffer4647",
          "rebuffer4648", "rebuffer4649", "rebuffer4650", "rebuffer4651", "rebuffer4658", "rebuffer4697", "rebuffer4749", "rebuffer4750",
          "rebuffer4776", "rebuffer4777", "rebuffer4778", "rebuffer4779", "rebuffer4817", "rebuffer4819", "rebuffer4820", "rebuffer4822",
          "rebuffer4824", "rebuffer4825", "rebuffer4826", "rebuffer4837", "rebuffer4838", "rebuffer4839", "rebuffer4848", "rebuffer4849",
          "rebuffer4850", "rebuffer4851", "rebuffer4852", "rebuffer4853", "rebuffer4854", "rebuffer4855", "rebuffer4861", "rebuffer4862",
          "rebuffer4863", "rebuffer4876", "rebuffer4877", "rebuffer5272", "rebuffer5273", "rebuffer7349", "rebuffer7355", "rebuffer7356",
          "rebuffer7357", "rebuffer7359", "rebuffer7361", "rebuffer7362", "rebuffer7363", "rebuffer7651", "rebuffer7964", "rebuffer7965",
          "rebuffer7966", "rebuffer7967", "rebuffer7969", "rebuffer7970", "rebuffer7971", "rebuffer7975", "rebuffer7976", "rebuffer8032",
          "rebuffer8135", "rebuffer8169", "rebuffer8170", "rebuffer8299", "rebuffer8300", "rebuffer8301", "rebuffer8302", "rebuffer8303",
          "rebuffer8314", "rebuffer8315", "rebuffer8943", "rebuffer8944", "rebuffer8989", "rebuffer8990", "rebuffer9023", "rebuffer9024",
          "rebuffer9025", "rebuffer9026", "rebuffer9027", "rebuffer9028", "rebuffer9029", "rebuffer9030", "rebuffer9031", "rebuffer9160",
          "rebuffer9210", "rebuffer9211", "rebuffer9223", "rebuffer9229", "rebuffer9284", "rebuffer9289", "rebuffer9305", "rebuffer9418",
          "rebuffer9476", "rebuffer9584", "remap11806", "remap11807", "remap11808", "remap11905", "remap11951", "remap11952",
          "remap11970", "remap11971", "remap11994", "remap12035", "remap12124", "remap12158", "remap12159", "remap12181",
          "remap12182", "remap12190", "remap12194", "remap12207", "remap12208", "remap12211", "remap12212", "remap12253",
          "remap12254", "remap12255", "remap12256", "remap12264", "remap12265", "remap12278", "remap12283", "remap12316",
          "remap12317", "remap12318", "remap12319", "remap12320", "remap12321", "remap12322", "remap12323", "remap12324",
          "remap12325", "remap12326", "remap12327", "remap12328", "remap12329", "remap12330", "remap12349", "remap12350",
          "remap12351", "remap12352", "remap12353", "remap12369", "remap12370", "remap12371", "remap12372", "remap12373",
          "remap12374", "remap12375", "remap12376", "remap12377", "remap12378", "remap12379", "remap12386", "remap12387",
          "remap12388", "remap12401", "remap12402", "remap12416", "remap12417", "remap12418", "remap12419", "remap12420",
          "remap12421", "remap12428", "remap12429", "remap12432", "remap13528", "remap13529", "remap13541", "remap13542",
          "remap13552", "remap13556", "remap13557", "remap13575", "remap13582", "remap13583", "remap13587", "remap13588",
          "remap13589", "remap13590", "remap13591", "remap13592", "remap13593", "remap13594", "remap13595", "remap13596",
          "u_corner_turn.out_entry$_SDFFE_PP0P_"]
reason = "the gates of the released next-state cones that the change replaces, ECO 1's among them, the fifteen registers that the twice-patched RTL no longer holds, and logic left dead by both"

# ============================================================================
# Targets of the change
# ============================================================================

# The netlist change copies 2,858 gates, adds 26 registers and 8 reset taps,
# and the layout stage's repair and hold pads add more: 3,456 cells in all,
# so up to 3,700 allows for a repair that differs. It removes 2,897 released
# cells. Released cells are locked and keep their size, and none may move.
# The router routed 3,915 released nets again. The frozen check counts every
# net whose wiring differs, 10,224 on this change's layout (2.6 times the
# router's count, against 2.2 in ECO 1), so up to 11,000 allows for another
# repair.
[[goal]]
figure = "cells_added"
max = 3700

[[goal]]
figure = "cells_removed"
max = 2950

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11000

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/uci_demux.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/uci_demux.scan_shift.sdc"]

# ============================================================================
# Directed runs beyond the bench's twelve
# ============================================================================

# Decoder-side reset while polar beats of a released slot are in the drain
# and behind the polar output FIFO, proved at the ports
[[extra_bench]]
top       = "uci_demux_tb"
files     = ["$build/eco2/src/tb/uci_model_pkg.sv", "$build/eco2/src/tb/uci_tb_pkg.sv",
             "$build/eco2/src/tb/uci_demux_tb.sv"]
inc       = ["$build/eco2/src"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_dec_polar"]

# Configuration beats with index 2 and 3 while the demapper runs, checked at
# the ports
[[extra_bench]]
top       = "uci_demux_tb"
files     = ["$build/eco2/src/tb/uci_model_pkg.sv", "$build/eco2/src/tb/uci_tb_pkg.sv",
             "$build/eco2/src/tb/uci_demux_tb.sv"]
inc       = ["$build/eco2/src"]
timescale = "1ns/1ps"
plusargs  = ["+test=config_index"]



# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the entry and exit of each offset group's scan segment, transparent while the launching clock is low; they lie only on scan links, which func leaves unread with scan_en held low"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.read_gray", "u_input_fifo.write_gray",
          "u_input_fifo.u_read_clear.state", "u_input_fifo.u_write_clear.state",
          "u_ldpc_fifo.read_gray", "u_ldpc_fifo.write_gray",
          "u_ldpc_fifo.u_read_clear.state", "u_ldpc_fifo.u_write_clear.state",
          "u_polar_fifo.read_gray", "u_polar_fifo.write_gray",
          "u_polar_fifo.u_read_clear.state", "u_polar_fifo.u_write_clear.state"]
reason = "Gray-coded FIFO pointers, and the Gray-coded state of each side's pointer clear"

[[crossing]]
scheme = "reset"
from   = ["rst_dmp_n"]
to     = ["u_reset.u_dmp_core_sync.stage", "u_reset.u_dmp_hold.stage", "u_reset.u_dmp_sync.stage"]
reason = "demapper reset pin, released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_dec_n"]
to     = ["u_reset.u_dec_core_sync.stage", "u_reset.u_dec_hold.stage", "u_reset.u_dec_sync.stage"]
reason = "decoder reset pin, released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset.u_core_dec_sync.stage", "u_reset.u_core_dmp_sync.stage",
          "u_reset.u_core_hold.stage", "u_reset.u_core_sync.stage"]
reason = "core reset pin, released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_reset.u_core_hold.stage[2]", "u_reset.u_dec_hold.stage[2]", "u_reset.u_dmp_hold.stage[2]"]
reason = "each domain's held reset, copied into the other domains through their synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.storage", "u_ldpc_fifo.storage", "u_polar_fifo.storage"]
to     = ["u_input_fifo.g_data_bits.read_data_q", "u_ldpc_fifo.g_data_bits.read_data_q",
          "u_polar_fifo.g_data_bits.read_data_q", "u_ldpc_fifo.g_reset_bits.read_control_q",
          "u_polar_fifo.g_reset_bits.read_control_q"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows written"

# The reset copies of a FIFO side assert asynchronously through the clear of
# their synchronizers. The side registers them once (close_request, own_held,
# the port's ready flop) before any pointer or state bit reads them, so the
# port closes on a clock edge. The control fields of an east port clear on
# the same reset, which also drives the port's valid low at once, so a field
# caught while it clears is never offered.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_dmp_n", "rst_dec_n"]
to     = ["u_input_fifo.g_write_port.pin_ready_q",
          "u_input_fifo.u_write_clear.close_request", "u_input_fifo.u_write_clear.own_held",
          "u_ldpc_fifo.u_read_clear.close_request", "u_ldpc_fifo.u_read_clear.own_held",
          "u_polar_fifo.u_read_clear.close_request", "u_polar_fifo.u_read_clear.own_held",
          "u_ldpc_fifo.g_reset_bits.read_control_q", "u_polar_fifo.g_reset_bits.read_control_q"]
reason = "reset copies registered once in the port's own domain before use, and east control fields cleared while valid is held low; asserted asynchronously by design"
