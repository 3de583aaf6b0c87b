include = "signoff/mxu_seq_w256.limits.toml"
name = "mxu_seq_w256_b2"
design = "design_w256_b2.json"
patience = 3

# The RTL is the derivative's with eco/revision.patch and eco/error_at.patch
# (make b2-rtl), and the synthesized netlist is that RTL's, which the
# equivalence check compares with the changed layout.
[files]
synth = "build/w256_b2/synth/mxu_seq.v"
def = "build/w256_b2/results/6_final.def"
gds = "build/w256_b2/results/6_final.gds"

# FROZEN SINCE THE METAL FIX
# Revision 2 is an ECO on the metal fix's routed database. Cells keep their
# masters and places, apart from the ECO's new cells and the fill and decap
# taken out under them, and every wire keeps its place, apart from the nets
# that gained or lost a pin. The list below is the ECO script's, as make
# error-at-except prints it: the new cells (added.tsv), the fill and decap
# taken out (removed.txt) and the changed nets (nets.txt).
[frozen]
start = "build/w256_m1/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
  "M9", "V9", "Pad"]
except = [
  "b2_23709", "b2_25097", "b2_25098", "b2_25100", "b2_25114", "b2_25117", "b2_25118", "b2_25119", "b2_25121",
  "b2_25122", "b2_25123", "b2_25125", "b2_25126", "b2_25127", "b2_25129", "b2_25130", "b2_25131", "b2_25132",
  "b2_25134", "b2_25135", "b2_25136", "b2_25140", "b2_25141", "b2_25142", "b2_25144", "b2_25145", "b2_25146",
  "b2_25147", "b2_25149", "b2_25150", "b2_25151", "b2_25153", "b2_25154", "b2_25155", "b2_25156", "b2_25157",
  "b2_25158", "b2_25159", "b2_25160", "b2_25161", "b2_25162", "b2_25235", "b2_25239", "b2_25244", "b2_25245",
  "b2_26441", "b2_26462", "b2_26467", "b2_26472", "b2_26477", "b2_26493", "b2_26496", "b2_26517", "b2_26524",
  "b2_26548", "b2_26638", "b2_26639", "b2_26640", "b2_26641", "b2_26642", "b2_26643", "b2_26644", "b2_26645",
  "b2_26646", "b2_26647", "b2_26648", "b2_26649", "b2_26650", "b2_26651", "b2_26652", "b2_26653", "b2_26654",
  "b2_26655", "b2_26656", "b2_26657", "b2_26658", "b2_26659", "b2_26660", "b2_26661", "b2_26662", "b2_26663",
  "b2_26664", "b2_26665", "b2_26666", "b2_26667", "b2_26668", "b2_26669", "b2_26670", "b2_26671", "b2_26672",
  "b2_26673", "b2_26674", "b2_26675", "b2_26676", "b2_26677", "b2_26678", "b2_26679", "b2_26680", "b2_26681",
  "b2_26682", "b2_26683", "b2_26684", "b2_26685", "b2_26686", "b2_26687", "b2_26688", "b2_26689", "b2_26690",
  "b2_26691", "b2_26692", "b2_26693", "b2_26694", "b2_26695", "b2_26696", "b2_26697", "b2_26698", "b2_26699",
  "b2_26700", "b2_26701", "b2_26702", "b2_26703", "b2_26704", "b2_26705", "b2_26706", "b2_26707", "b2_26708",
  "b2_26709", "b2_26710", "b2_26711", "b2_26712", "b2_26713", "b2_26714", "b2_26715", "b2_26716", "b2_26717",
  "b2_26718", "b2_26719", "b2_26720", "b2_26721", "b2_26722", "b2_26723", "b2_26724", "b2_26725", "b2_26726",
  "b2_26727", "b2_26728", "b2_26729", "b2_26730", "b2_26731", "b2_26732", "b2_26733", "b2_26734", "b2_26735",
  "b2_26736", "u_csr_regs.u_error_at_gate.u_icg", "u_csr_regs.error_at_q[0]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[1]$_SDFF_PP0_", "u_csr_regs.error_at_q[2]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[3]$_SDFF_PP0_", "u_csr_regs.error_at_q[4]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[5]$_SDFF_PP0_", "u_csr_regs.error_at_q[6]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[7]$_SDFF_PP0_", "u_csr_regs.error_at_q[8]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[9]$_SDFF_PP0_", "u_csr_regs.error_at_q[10]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[11]$_SDFF_PP0_", "u_csr_regs.error_at_q[12]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[13]$_SDFF_PP0_", "u_csr_regs.error_at_q[14]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[15]$_SDFF_PP0_", "u_csr_regs.error_at_q[16]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[17]$_SDFF_PP0_", "u_csr_regs.error_at_q[18]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[19]$_SDFF_PP0_", "u_csr_regs.error_at_q[20]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[21]$_SDFF_PP0_", "u_csr_regs.error_at_q[22]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[23]$_SDFF_PP0_", "u_csr_regs.error_at_q[24]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[25]$_SDFF_PP0_", "u_csr_regs.error_at_q[26]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[27]$_SDFF_PP0_", "u_csr_regs.error_at_q[28]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[29]$_SDFF_PP0_", "u_csr_regs.error_at_q[30]$_SDFF_PP0_",
  "u_csr_regs.error_at_q[31]$_SDFF_PP0_", "b2_read_decode_0_gate", "b2_read_decode_1_gate",
  "b2_read_select_inverted_gate", "b2_write_decode_0_gate", "b2_write_decode_1_gate", "b2_write_decode_2_gate",
  "b2_read_response_1_gate", "b2_write_response_1_gate", "b2_error_at_read_0_gate", "b2_read_data_0_gate",
  "b2_error_at_read_1_gate", "b2_read_data_1_gate", "b2_error_at_read_2_gate", "b2_read_data_2_gate",
  "b2_error_at_read_3_gate", "b2_read_data_3_gate", "b2_error_at_read_4_gate", "b2_read_data_4_gate",
  "b2_error_at_read_5_gate", "b2_read_data_5_gate", "b2_error_at_read_6_gate", "b2_read_data_6_gate",
  "b2_error_at_read_7_gate", "b2_read_data_7_gate", "b2_error_at_read_8_gate", "b2_read_data_8_gate",
  "b2_error_at_read_9_gate", "b2_read_data_9_gate", "b2_error_at_read_10_gate", "b2_read_data_10_gate",
  "b2_error_at_read_11_gate", "b2_read_data_11_gate", "b2_error_at_read_12_gate", "b2_read_data_12_gate",
  "b2_error_at_read_13_gate", "b2_read_data_13_gate", "b2_error_at_read_14_gate", "b2_read_data_14_gate",
  "b2_error_at_read_15_gate", "b2_read_data_15_gate", "b2_error_at_read_16_gate", "b2_read_data_16_gate",
  "b2_error_at_read_17_gate", "b2_read_data_17_gate", "b2_error_at_read_18_gate", "b2_read_data_18_gate",
  "b2_error_at_read_19_gate", "b2_read_data_19_gate", "b2_error_at_read_20_gate", "b2_read_data_20_gate",
  "b2_error_at_read_21_gate", "b2_read_data_21_gate", "b2_error_at_read_22_gate", "b2_read_data_22_gate",
  "b2_error_at_read_23_gate", "b2_read_data_23_gate", "b2_error_at_read_24_gate", "b2_read_data_24_gate",
  "b2_error_at_read_25_gate", "b2_read_data_25_gate", "b2_error_at_read_26_gate", "b2_read_data_26_gate",
  "b2_error_at_read_27_gate", "b2_read_data_27_gate", "b2_error_at_read_28_gate", "b2_read_data_28_gate",
  "b2_error_at_read_29_gate", "b2_read_data_29_gate", "b2_error_at_read_30_gate", "b2_read_data_30_gate",
  "b2_error_at_read_31_gate", "b2_read_data_31_gate", "b2_scan_out_buffer_6", "b2_scan_out_buffer_2",
  "b2_scan_out_buffer_3", "b2_scan_out_buffer_0", "b2_scan_out_buffer_5", "b2_scan_out_buffer_1",
  "b2_scan_out_buffer_4", "b2_scan_out_buffer_7", "b2_read_select_buffer_0", "b2_read_select_buffer_1",
  "b2_read_select_buffer_2", "b2_read_select_buffer_3", "spare_g28_tielo", "spare_g28_inv0", "spare_g28_inv1",
  "spare_g28_nand0", "spare_g28_nand1", "spare_g28_nor0", "spare_g28_nor1", "spare_g28_aoi22", "spare_g28_oai22",
  "spare_g28_xor2", "spare_g28_buf", "spare_g29_tielo", "spare_g29_inv0", "spare_g29_inv1", "spare_g29_nand0",
  "spare_g29_nand1", "spare_g29_nor0", "spare_g29_nor1", "spare_g29_aoi22", "spare_g29_oai22", "spare_g29_xor2",
  "spare_g29_buf", "spare_g30_tielo", "spare_g30_inv0", "spare_g30_inv1", "spare_g30_nand0", "spare_g30_nand1",
  "spare_g30_nor0", "spare_g30_nor1", "spare_g30_aoi22", "spare_g30_oai22", "spare_g30_xor2", "spare_g30_buf",
  "b2_fill_0", "b2_fill_1", "b2_fill_2", "b2_fill_3", "b2_fill_4", "b2_fill_5", "b2_fill_6", "b2_fill_7",
  "b2_fill_8", "b2_fill_9", "b2_fill_10", "b2_fill_11", "b2_fill_12", "b2_fill_13", "b2_fill_14", "b2_fill_15",
  "b2_fill_16", "b2_fill_17", "b2_fill_18", "b2_fill_19", "b2_fill_20", "b2_fill_21", "b2_fill_22", "b2_fill_23",
  "b2_fill_24", "b2_fill_25", "b2_fill_26", "b2_fill_27", "b2_fill_28", "b2_fill_29", "b2_fill_30", "b2_fill_31",
  "b2_fill_32", "b2_fill_33", "b2_fill_34", "b2_fill_35", "b2_fill_36", "b2_fill_37", "b2_fill_38", "b2_fill_39",
  "b2_fill_40", "b2_fill_41", "b2_fill_42", "b2_fill_43", "b2_fill_44", "b2_fill_45", "b2_fill_46", "b2_fill_47",
  "b2_fill_48", "b2_fill_49", "b2_fill_50", "b2_fill_51", "b2_fill_52", "b2_fill_53", "b2_fill_54", "b2_fill_55",
  "b2_fill_56", "b2_fill_57", "b2_fill_58", "b2_fill_59", "b2_fill_60", "b2_fill_61", "b2_fill_62", "b2_fill_63",
  "b2_fill_64", "b2_fill_65", "b2_fill_66", "b2_fill_67", "b2_fill_68", "b2_fill_69", "b2_fill_70", "b2_fill_71",
  "b2_fill_72", "b2_fill_73", "b2_fill_74", "b2_fill_75", "b2_fill_76", "b2_fill_77", "b2_fill_78", "b2_fill_79",
  "b2_fill_80", "b2_fill_81", "b2_fill_82", "b2_fill_83", "b2_fill_84", "b2_fill_85", "b2_fill_86", "b2_fill_87",
  "b2_fill_88", "b2_fill_89", "b2_fill_90", "b2_fill_91", "b2_fill_92", "b2_fill_93", "b2_fill_94", "b2_fill_95",
  "b2_fill_96", "b2_fill_97", "b2_fill_98", "b2_fill_99", "b2_fill_100", "b2_fill_101", "b2_fill_102", "b2_fill_103",
  "b2_fill_104", "b2_fill_105", "b2_fill_106", "b2_fill_107", "b2_fill_108", "b2_fill_109", "b2_fill_110",
  "b2_fill_111", "b2_fill_112", "b2_fill_113", "b2_fill_114", "b2_fill_115", "b2_fill_116", "b2_fill_117",
  "b2_fill_118", "b2_fill_119", "b2_fill_120", "b2_fill_121", "b2_fill_122", "b2_fill_123", "b2_fill_124",
  "b2_fill_125", "b2_fill_126", "b2_fill_127", "b2_fill_128", "b2_fill_129", "b2_fill_130", "b2_fill_131",
  "b2_fill_132", "b2_fill_133", "b2_fill_134", "b2_fill_135", "b2_fill_136", "b2_fill_137", "b2_fill_138",
  "b2_fill_139", "b2_fill_140", "b2_fill_141", "b2_fill_142", "b2_fill_143", "b2_fill_144", "b2_fill_145",
  "b2_fill_146", "b2_fill_147", "b2_fill_148", "b2_fill_149", "b2_fill_150", "b2_fill_151", "b2_fill_152",
  "b2_fill_153", "b2_fill_154", "b2_fill_155", "b2_fill_156", "b2_fill_157", "b2_fill_158", "b2_fill_159",
  "b2_fill_160", "b2_fill_161", "b2_fill_162", "b2_fill_163", "b2_fill_164", "b2_fill_165", "b2_fill_166",
  "b2_fill_167", "b2_fill_168", "b2_fill_169", "b2_fill_170", "b2_fill_171", "b2_fill_172", "b2_fill_173",
  "b2_fill_174", "b2_fill_175", "b2_fill_176", "b2_fill_177", "b2_fill_178", "b2_fill_179", "b2_fill_180",
  "b2_fill_181", "b2_fill_182", "b2_fill_183", "b2_fill_184", "b2_fill_185", "b2_fill_186", "b2_fill_187",
  "b2_fill_188", "b2_fill_189", "b2_fill_190", "b2_fill_191", "b2_fill_192", "b2_fill_193", "b2_fill_194",
  "b2_fill_195", "b2_fill_196", "b2_fill_197", "b2_fill_198", "b2_fill_199", "b2_fill_200", "b2_fill_201",
  "b2_fill_202", "b2_fill_203", "b2_fill_204", "b2_fill_205", "b2_fill_206", "b2_fill_207", "b2_fill_208",
  "b2_fill_209", "b2_fill_210", "b2_fill_211", "b2_fill_212", "b2_fill_213", "b2_fill_214", "b2_fill_215",
  "b2_fill_216", "b2_fill_217", "b2_fill_218", "b2_fill_219", "b2_fill_220", "b2_fill_221", "b2_fill_222",
  "b2_fill_223", "b2_fill_224", "b2_fill_225", "b2_fill_226", "b2_fill_227", "b2_fill_228", "b2_fill_229",
  "b2_fill_230", "b2_fill_231", "b2_fill_232", "b2_fill_233", "b2_fill_234", "b2_fill_235", "b2_fill_236",
  "b2_fill_237", "b2_fill_238", "b2_fill_239", "b2_fill_240", "b2_fill_241", "b2_fill_242", "b2_fill_243",
  "b2_fill_244", "b2_fill_245", "b2_fill_246", "b2_fill_247", "b2_fill_248", "b2_fill_249", "b2_fill_250",
  "b2_fill_251", "b2_fill_252", "b2_fill_253", "b2_fill_254", "b2_fill_255", "b2_fill_256", "b2_fill_257",
  "b2_fill_258", "b2_fill_259", "b2_fill_260", "b2_fill_261", "b2_fill_262", "b2_fill_263", "b2_fill_264",
  "b2_fill_265", "b2_fill_266", "b2_fill_267", "b2_fill_268", "b2_fill_269", "b2_fill_270", "b2_fill_271",
  "b2_fill_272", "b2_fill_273", "b2_fill_274", "b2_fill_275", "b2_fill_276", "b2_fill_277", "b2_fill_278",
  "b2_fill_279", "b2_fill_280", "b2_fill_281", "b2_fill_282", "b2_fill_283", "b2_fill_284", "b2_fill_285",
  "b2_fill_286", "b2_fill_287", "b2_fill_288", "b2_fill_289", "b2_fill_290", "b2_fill_291", "b2_fill_292",
  "b2_fill_293", "b2_fill_294", "b2_fill_295", "b2_fill_296", "b2_fill_297", "b2_fill_298", "b2_fill_299",
  "b2_fill_300", "b2_fill_301", "b2_fill_302", "b2_fill_303", "b2_fill_304", "b2_fill_305", "b2_fill_306",
  "b2_fill_307", "b2_fill_308", "b2_fill_309", "b2_fill_310", "b2_fill_311", "b2_fill_312", "b2_fill_313",
  "b2_fill_314", "b2_fill_315", "b2_fill_316", "b2_fill_317", "b2_fill_318", "b2_fill_319", "b2_fill_320",
  "b2_fill_321", "b2_fill_322", "b2_fill_323", "b2_fill_324", "b2_fill_325", "b2_fill_326", "b2_fill_327",
  "b2_fill_328", "b2_fill_329", "b2_fill_330", "b2_fill_331", "b2_fill_332", "b2_fill_333", "b2_fill_334",
  "b2_fill_335", "b2_fill_336", "b2_fill_337", "b2_fill_338", "b2_fill_339", "b2_fill_340", "b2_fill_341",
  "b2_fill_342", "b2_fill_343", "b2_fill_344", "b2_fill_345", "b2_fill_346", "b2_fill_347", "b2_fill_348",
  "b2_fill_349", "b2_fill_350", "b2_fill_351", "b2_fill_352", "b2_fill_353", "b2_fill_354", "b2_fill_355",
  "b2_fill_356", "b2_fill_357", "b2_fill_358", "b2_fill_359", "b2_fill_360", "b2_fill_361", "b2_fill_362",
  "b2_fill_363", "b2_fill_364", "b2_fill_365", "b2_fill_366", "b2_fill_367", "b2_fill_368", "b2_fill_369",
  "b2_fill_370", "b2_fill_371", "b2_fill_372", "b2_fill_373", "b2_fill_374", "b2_fill_375", "b2_fill_376",
  "b2_fill_377", "b2_fill_378", "b2_fill_379", "b2_fill_380", "b2_fill_381", "b2_fill_382", "b2_fill_383",
  "b2_fill_384", "b2_fill_385", "b2_fill_386", "b2_fill_387", "b2_fill_388", "b2_fill_389", "b2_fill_390",
  "b2_fill_391", "b2_fill_392", "b2_fill_393", "b2_fill_394", "b2_fill_395", "b2_fill_396", "b2_fill_397",
  "b2_fill_398", "b2_fill_399", "b2_fill_400", "b2_fill_401", "b2_fill_402", "b2_fill_403", "b2_fill_404",
  "b2_fill_405", "b2_fill_406", "b2_fill_407", "b2_fill_408", "b2_fill_409", "b2_fill_410", "b2_fill_411",
  "b2_fill_412", "b2_fill_413", "b2_fill_414", "b2_fill_415", "b2_fill_416", "b2_fill_417", "b2_fill_418",
  "b2_fill_419", "b2_fill_420", "b2_fill_421", "b2_fill_422", "b2_fill_423", "b2_fill_424", "b2_fill_425",
  "b2_fill_426", "b2_fill_427", "b2_fill_428", "b2_fill_429", "b2_fill_430", "b2_fill_431", "b2_fill_432",
  "b2_fill_433", "b2_fill_434", "b2_fill_435", "b2_fill_436", "b2_fill_437", "b2_fill_438", "b2_fill_439",
  "b2_fill_440", "b2_fill_441", "b2_fill_442", "b2_fill_443", "b2_fill_444", "b2_fill_445", "b2_fill_446",
  "b2_fill_447", "b2_fill_448", "b2_fill_449", "b2_fill_450", "b2_fill_451", "b2_fill_452", "b2_fill_453",
  "b2_fill_454", "FILLER_1007_1960", "FILLER_1007_2000", "FILLER_1007_2043", "FILLER_1007_2131", "FILLER_1008_1624",
  "FILLER_1008_1646", "FILLER_1008_1668", "FILLER_1008_1690", "FILLER_1008_1712", "FILLER_1009_1768",
  "FILLER_1009_1790", "FILLER_1009_1812", "FILLER_1009_1834", "FILLER_1009_1872", "FILLER_1009_1894",
  "FILLER_1009_1916", "FILLER_1009_1938", "FILLER_1010_1841", "FILLER_1010_1863", "FILLER_1011_1605",
  "FILLER_1011_1627", "FILLER_1011_1649", "FILLER_1011_1929", "FILLER_1011_1951", "FILLER_1012_1836",
  "FILLER_1012_1858", "FILLER_1013_1705", "FILLER_1013_1850", "FILLER_1013_1872", "FILLER_1014_1610",
  "FILLER_1014_1624", "FILLER_1014_1667", "FILLER_1014_1681", "FILLER_1014_1704", "FILLER_1014_1726",
  "FILLER_1014_1740", "FILLER_1014_1769", "FILLER_1014_2081", "FILLER_1015_1631", "FILLER_1015_1653",
  "FILLER_1015_1724", "FILLER_1015_1746", "FILLER_1015_1768", "FILLER_1015_1799", "FILLER_1015_1821",
  "FILLER_1015_1843", "FILLER_1016_1594", "FILLER_1016_1616", "FILLER_1016_1645", "FILLER_1016_1810",
  "FILLER_1016_1832", "FILLER_1016_1854", "FILLER_1016_1868", "FILLER_1016_2018", "FILLER_1017_1627",
  "FILLER_1017_1633", "FILLER_1017_1702", "FILLER_1017_1818", "FILLER_1017_1840", "FILLER_1017_1846",
  "FILLER_1017_1850", "FILLER_1018_1548", "FILLER_1018_1554", "FILLER_1018_1670", "FILLER_1018_1684",
  "FILLER_1018_1692", "FILLER_1018_1714", "FILLER_1018_1728", "FILLER_1018_1737", "FILLER_1018_1759",
  "FILLER_1018_1805", "FILLER_1018_1827", "FILLER_1018_1849", "FILLER_1018_1862", "FILLER_1018_2007",
  "FILLER_1018_2121", "FILLER_1018_2202", "FILLER_1019_1625", "FILLER_1019_1639", "FILLER_1019_1652",
  "FILLER_1019_1683", "FILLER_1019_1697", "FILLER_1019_1727", "FILLER_1019_1749", "FILLER_1019_1771",
  "FILLER_1019_1793", "FILLER_1019_1804", "FILLER_1019_1826", "FILLER_1019_2017", "FILLER_1020_1629",
  "FILLER_1020_1643", "FILLER_1020_1666", "FILLER_1020_1680", "FILLER_1020_1723", "FILLER_1020_1748",
  "FILLER_1021_1657", "FILLER_1021_1663", "FILLER_1021_1832", "FILLER_1021_1853", "FILLER_1021_2355",
  "FILLER_1022_1571", "FILLER_1022_1585", "FILLER_1022_1646", "FILLER_1022_1668", "FILLER_1022_1754",
  "FILLER_1022_2074", "FILLER_1023_1611", "FILLER_1023_1659", "FILLER_1023_1681", "FILLER_1023_1695",
  "FILLER_1023_1734", "FILLER_1023_1762", "FILLER_1023_1777", "FILLER_1023_1791", "FILLER_1023_1850",
  "FILLER_1023_1856", "FILLER_1023_1884", "FILLER_1023_1906", "FILLER_1023_2115", "FILLER_1023_2121",
  "FILLER_1023_2159", "FILLER_1023_2550", "FILLER_1023_2572", "FILLER_1023_2796", "FILLER_1024_1626",
  "FILLER_1024_1655", "FILLER_1024_1707", "FILLER_1024_1717", "FILLER_1024_1853", "FILLER_1024_1875",
  "FILLER_1024_2058", "FILLER_1024_2068", "FILLER_1024_2165", "FILLER_1025_1344", "FILLER_1025_1366",
  "FILLER_1025_1559", "FILLER_1025_1581", "FILLER_1025_1615", "FILLER_1025_1923", "FILLER_1025_2163",
  "FILLER_1025_2169", "FILLER_1025_2578", "FILLER_1026_1322", "FILLER_1026_1344", "FILLER_1026_1595",
  "FILLER_1026_1695", "FILLER_1026_1866", "FILLER_1027_1322", "FILLER_1027_1344", "FILLER_1027_1654",
  "FILLER_1027_1720", "FILLER_1027_1755", "FILLER_1027_1769", "FILLER_1027_1781", "FILLER_1027_1795",
  "FILLER_1027_1813", "FILLER_1027_1827", "FILLER_1027_1891", "FILLER_1027_1938", "FILLER_1027_2153",
  "FILLER_1027_2171", "FILLER_1027_2184", "FILLER_1028_1476", "FILLER_1028_1627", "FILLER_1028_1649",
  "FILLER_1028_1675", "FILLER_1028_1786", "FILLER_1028_1800", "FILLER_1028_2091", "FILLER_1028_2154",
  "FILLER_1028_2168", "FILLER_1029_1080", "FILLER_1029_1102", "FILLER_1029_1124", "FILLER_1029_1146",
  "FILLER_1029_1585", "FILLER_1029_1595", "FILLER_1029_1617", "FILLER_1029_1639", "FILLER_1029_1696",
  "FILLER_1029_1734", "FILLER_1029_1740", "FILLER_1029_1754", "FILLER_1029_2547", "FILLER_1029_2569",
  "FILLER_1029_2591", "FILLER_1029_2613", "FILLER_1029_2635", "FILLER_1030_1679", "FILLER_1030_1805",
  "FILLER_1030_1834", "FILLER_1030_1853", "FILLER_1030_1927", "FILLER_1030_2038", "FILLER_1030_2060",
  "FILLER_1030_2164", "FILLER_1030_2186", "FILLER_1030_2202", "FILLER_1031_1817", "FILLER_1031_1927",
  "FILLER_1031_1994", "FILLER_1031_2047", "FILLER_1031_2197", "FILLER_1031_2307", "FILLER_1031_2329",
  "FILLER_1032_1541", "FILLER_1032_1687", "FILLER_1032_1709", "FILLER_1032_1767", "FILLER_1032_1788",
  "FILLER_1032_1810", "FILLER_1032_1860", "FILLER_1032_1885", "FILLER_1032_1899", "FILLER_1032_2047",
  "FILLER_1033_1755", "FILLER_1033_1840", "FILLER_1033_1846", "FILLER_1033_1917", "FILLER_1033_1931",
  "FILLER_1034_1573", "FILLER_1034_1591", "FILLER_1034_1613", "FILLER_1034_1692", "FILLER_1034_1702",
  "FILLER_1034_1740", "FILLER_1034_1762", "FILLER_1034_1824", "FILLER_1034_1830", "FILLER_1034_1863",
  "FILLER_1034_1874", "FILLER_1034_1888", "FILLER_1034_2017", "FILLER_1034_2031", "FILLER_1034_2141",
  "FILLER_1035_1692", "FILLER_1035_1698", "FILLER_1035_1726", "FILLER_1035_1890", "FILLER_1035_1900",
  "FILLER_1035_2127", "FILLER_1035_2133", "FILLER_1036_1635", "FILLER_1036_1719", "FILLER_1036_1741",
  "FILLER_1036_1763", "FILLER_1036_1785", "FILLER_1036_1871", "FILLER_1036_1885", "FILLER_1036_1908",
  "FILLER_1036_1954", "FILLER_1036_2049", "FILLER_1036_2055", "FILLER_1037_1583", "FILLER_1037_1605",
  "FILLER_1037_1619", "FILLER_1037_1625", "FILLER_1037_1647", "FILLER_1037_1763", "FILLER_1037_1807",
  "FILLER_1037_1829", "FILLER_1037_1843", "FILLER_1037_1946", "FILLER_1038_1544", "FILLER_1038_1604",
  "FILLER_1038_1655", "FILLER_1038_1780", "FILLER_1038_1802", "FILLER_1038_1849", "FILLER_1038_1863",
  "FILLER_1038_1915", "FILLER_1038_1937", "FILLER_1038_1946", "FILLER_1039_1798", "FILLER_1039_1929",
  "FILLER_1040_1576", "FILLER_1040_1620", "FILLER_1040_1642", "FILLER_1040_1763", "FILLER_1040_1917", "_00541_",
  "_00542_", "_00543_", "_00544_", "_00545_", "_00546_", "_00547_", "_00548_", "_00618_", "_00725_", "_00726_",
  "_00727_", "_00728_", "_00729_", "_00730_", "_00731_", "_00732_", "_00733_", "_06806_", "_06813_", "_06814_",
  "_06817_", "_06818_", "_06823_", "_06824_", "_06964_", "_06980_", "_06991_", "_09335_", "_11482_", "_13090_",
  "_13483_", "_13532_", "_13536_", "_13539_", "_13542_", "_13545_", "_13549_", "_13553_", "_13561_", "_13564_",
  "_13567_", "_13571_", "_13574_", "_13576_", "_13579_", "_13582_", "_13586_", "_13589_", "_13593_", "_13596_",
  "_13599_", "_13602_", "_13606_", "_13607_", "_13608_", "_13610_", "_13611_", "_13618_", "_13624_", "_13630_",
  "_13636_", "_13642_", "_13648_", "_13654_", "_13662_", "_13716_", "_13847_", "_13851_", "_13855_", "_13859_",
  "_13863_", "_13867_", "_13871_", "_13876_", "_13879_", "_13883_", "_13887_", "_13891_", "_13895_", "_13899_",
  "_13903_", "_13907_", "_13911_", "_13915_", "_13919_", "_13923_", "_13927_", "_13931_", "_13935_", "_13939_",
  "_13943_", "_13947_", "_13951_", "_13955_", "_13959_", "_13963_", "_13967_", "_19353_", "b2_11600", "b2_12997",
  "b2_12998", "b2_13000", "b2_13014", "b2_13017", "b2_13018", "b2_13019", "b2_13021", "b2_13022", "b2_13023",
  "b2_13025", "b2_13026", "b2_13027", "b2_13029", "b2_13030", "b2_13031", "b2_13032", "b2_13034", "b2_13035",
  "b2_13036", "b2_13040", "b2_13041", "b2_13042", "b2_13044", "b2_13045", "b2_13046", "b2_13047", "b2_13049",
  "b2_13050", "b2_13051", "b2_13053", "b2_13054", "b2_13055", "b2_13056", "b2_13057", "b2_13058", "b2_13059",
  "b2_13060", "b2_13061", "b2_13062", "b2_13135", "b2_13139", "b2_13144", "b2_13145", "b2_14365", "b2_14387",
  "b2_14392", "b2_14397", "b2_14402", "b2_14418", "b2_14421", "b2_14442", "b2_14449", "b2_14473", "b2_14563",
  "b2_14564", "b2_14565", "b2_14566", "b2_14567", "b2_14568", "b2_14569", "b2_14570", "b2_14571", "b2_14572",
  "b2_14573", "b2_14574", "b2_14575", "b2_14576", "b2_14577", "b2_14578", "b2_14579", "b2_14580", "b2_14581",
  "b2_14582", "b2_14583", "b2_14584", "b2_14585", "b2_14586", "b2_14587", "b2_14588", "b2_14589", "b2_14590",
  "b2_14591", "b2_14592", "b2_14593", "b2_14594", "b2_14595", "b2_14596", "b2_14597", "b2_14598", "b2_14599",
  "b2_14600", "b2_14601", "b2_14602", "b2_14603", "b2_14604", "b2_14605", "b2_14606", "b2_14607", "b2_14608",
  "b2_14609", "b2_14610", "b2_14611", "b2_14612", "b2_14613", "b2_14614", "b2_14615", "b2_14616", "b2_14617",
  "b2_14618", "b2_14619", "b2_14620", "b2_14621", "b2_14622", "b2_14623", "b2_14624", "b2_14625", "b2_14626",
  "b2_14627", "b2_14628", "b2_14629", "b2_14630", "b2_14631", "b2_14632", "b2_14633", "b2_14634", "b2_14635",
  "b2_14636", "b2_14637", "b2_14638", "b2_14639", "b2_14640", "b2_14641", "b2_14642", "b2_14643", "b2_14644",
  "b2_14645", "b2_14646", "b2_14647", "b2_14648", "b2_14649", "b2_14650", "b2_14651", "b2_14652", "b2_14653",
  "b2_14654", "b2_14655", "b2_14656", "b2_14657", "b2_14658", "b2_14659", "b2_14660", "b2_14661",
  "b2_error_at_clock", "b2_error_at_inverted_0", "b2_error_at_inverted_1", "b2_error_at_inverted_10",
  "b2_error_at_inverted_11", "b2_error_at_inverted_12", "b2_error_at_inverted_13", "b2_error_at_inverted_14",
  "b2_error_at_inverted_15", "b2_error_at_inverted_16", "b2_error_at_inverted_17", "b2_error_at_inverted_18",
  "b2_error_at_inverted_19", "b2_error_at_inverted_2", "b2_error_at_inverted_20", "b2_error_at_inverted_21",
  "b2_error_at_inverted_22", "b2_error_at_inverted_23", "b2_error_at_inverted_24", "b2_error_at_inverted_25",
  "b2_error_at_inverted_26", "b2_error_at_inverted_27", "b2_error_at_inverted_28", "b2_error_at_inverted_29",
  "b2_error_at_inverted_3", "b2_error_at_inverted_30", "b2_error_at_inverted_31", "b2_error_at_inverted_4",
  "b2_error_at_inverted_5", "b2_error_at_inverted_6", "b2_error_at_inverted_7", "b2_error_at_inverted_8",
  "b2_error_at_inverted_9", "b2_error_at_read_0", "b2_error_at_read_1", "b2_error_at_read_10", "b2_error_at_read_11",
  "b2_error_at_read_12", "b2_error_at_read_13", "b2_error_at_read_14", "b2_error_at_read_15", "b2_error_at_read_16",
  "b2_error_at_read_17", "b2_error_at_read_18", "b2_error_at_read_19", "b2_error_at_read_2", "b2_error_at_read_20",
  "b2_error_at_read_21", "b2_error_at_read_22", "b2_error_at_read_23", "b2_error_at_read_24", "b2_error_at_read_25",
  "b2_error_at_read_26", "b2_error_at_read_27", "b2_error_at_read_28", "b2_error_at_read_29", "b2_error_at_read_3",
  "b2_error_at_read_30", "b2_error_at_read_31", "b2_error_at_read_4", "b2_error_at_read_5", "b2_error_at_read_6",
  "b2_error_at_read_7", "b2_error_at_read_8", "b2_error_at_read_9", "b2_read_data_0", "b2_read_data_1",
  "b2_read_data_10", "b2_read_data_11", "b2_read_data_12", "b2_read_data_13", "b2_read_data_14", "b2_read_data_15",
  "b2_read_data_16", "b2_read_data_17", "b2_read_data_18", "b2_read_data_19", "b2_read_data_2", "b2_read_data_20",
  "b2_read_data_21", "b2_read_data_22", "b2_read_data_23", "b2_read_data_24", "b2_read_data_25", "b2_read_data_26",
  "b2_read_data_27", "b2_read_data_28", "b2_read_data_29", "b2_read_data_3", "b2_read_data_30", "b2_read_data_31",
  "b2_read_data_4", "b2_read_data_5", "b2_read_data_6", "b2_read_data_7", "b2_read_data_8", "b2_read_data_9",
  "b2_read_decode_0", "b2_read_decode_1", "b2_read_response_1", "b2_read_select_inverted",
  "b2_read_select_inverted_0", "b2_read_select_inverted_1", "b2_read_select_inverted_2", "b2_read_select_inverted_3",
  "b2_scan_tail_0", "b2_scan_tail_1", "b2_scan_tail_2", "b2_scan_tail_3", "b2_scan_tail_4", "b2_scan_tail_5",
  "b2_scan_tail_6", "b2_scan_tail_7", "b2_write_decode_0", "b2_write_decode_1", "b2_write_decode_2",
  "b2_write_response_1", "clknet_leaf_3__09267_", "m1_read_data_0", "m1_read_data_1", "m1_read_data_16",
  "m1_read_data_2", "m1_read_data_3", "m1_read_data_4", "m1_read_data_5", "m1_read_data_6", "m1_read_data_7",
  "m1_read_data_8", "m1_read_decode_3", "m1_read_decode_4", "m1_read_response_1", "m1_read_select",
  "m1_write_decode_1", "m1_write_decode_5", "m1_write_decode_7", "m1_write_response_1", "net2033", "net2620",
  "net2760", "net2769", "net2786", "net2961", "net2962", "net2963", "net2964", "net2965", "net2966", "net2968",
  "net2971", "net4904", "net7417", "net7419", "net7420", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
  "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "spare_g01_low", "spare_g28_low", "spare_g29_low",
  "spare_g30_low",
]
reason = "revision 2 adds the ERROR_AT cells on sites freed of fill and decap, hangs its clock gate on a csr_clk leaf, stitches its flops into the chains and connects its gates and the REVISION straps, so these cells and nets change while every other cell and wire stays"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/mxu_seq_func.sdc"]
vars = { CLK_PERIOD_PS = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/mxu_seq_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ERROR_AT BENCH
# The locked testbench never reads offset 0x044, so the register has its own
# bench. It counts here for coverage and mutants on the RTL, and make
# b2-error-at-netlists runs it on the netlists.
[[extra_bench]]
top = "error_at_tb"
files = ["tests/error_at/error_at_tb.sv"]
plusargs = ["+ready_delay=0", "+ready_delay=3"]
timescale = "1ns/1ps"

# FAULTS
# A register that captures at every error, not at the first. It is judged
# on the synthesized netlist, since a final netlist with it would need the
# whole ECO laid out again.
[[fault]]
name = "error_at_every_error"
patch = "tests/faults/error_at_every_error.patch"
build = "make b2-synth"
command = "make b2-error-at-netlists ERROR_AT_NETLISTS=build/w256_b2/synth/mxu_seq.v"
says = "ERROR_AT bench fails on mxu_seq.v"
needs = ["build/w256_b2/synth/mxu_seq.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[2]", "csr_wstrb[3]"]
reason = "no writable register field lies above bit 8, so the upper write data and its byte enables are never read"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/mxu_seq_w256_b2/*.lef"
built = "build/handoff/mxu_seq_w256_b2/*.lef"

[[rebuilt]]
committed = "views/mxu_seq_w256_b2/*.lib"
built = "build/handoff/mxu_seq_w256_b2/*.lib"

[[rebuilt]]
committed = "views/mxu_seq_w256_b2/*.sdc"
built = "build/handoff/mxu_seq_w256_b2/*.sdc"
