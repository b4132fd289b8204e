# Eight islands of release 1.4's recipe and the spare clock root, written by spare_islands_1_4.py in this
# folder (python3 tests/cases/spare_islands_1_4.py --out tests/cases/spare_islands_1_4.def). Islands 000
# to 002 sit beside the units' cells, so that the units keep 20 gates and 8 flops free with a fix in
# place. Islands 000 and 001 are wired as the recipe says, their flops clocked through the tree builder's
# buffers, an inverter pair and a buffer of another name. Island 002 has no flop1, a flop of island 003 is
# clocked from a unit's gated clock, one of island 004 through one inverter of the spare clock and one of
# island 005 from the ungated core clock, and island 007's clock also reaches a register of the device
# engine. Island 004 is the only island near the SPI registers. The spare clock gate takes the core clock
# beside the shared buffer instead of behind it, and its enable from the high tie instead of the enable
# flop, whose data input is on a net of the design and whose clock is a unit's gated clock. Three cells
# have spare names of no recipe, one of them a clock gate of an island as an earlier recipe placed it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tortona ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2692000 2692000 ) ;
ROW ROW_0 CoreSite 365280 366660 FS DO 4087 BY 1 STEP 480 0 ;
ROW ROW_518 CoreSite 365280 2324700 FS DO 4087 BY 1 STEP 480 0 ;
COMPONENTS 223 ;
    - u_pad_south_core_clk.u_cell sg13g2_IOPadIn + FIXED ( 1306000 0 ) N ;
    - clkbuf_0__00879_ sg13g2_inv_4 + PLACED ( 1320000 1776600 ) N ;
    - clkbuf_leaf_0__00879_ sg13g2_inv_8 + PLACED ( 1327200 1776600 ) N ;
    - core_clock_shared_buffer sg13g2_buf_8 + PLACED ( 1334400 1776600 ) N ;
    - u_core.u_clock_reset.u_host_engine_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1350240 1784160 ) N ;
    - core_clock_free_delay_0 sg13g2_dlygate4sd1_1 + PLACED ( 1341600 1776600 ) N ;
    - core_clock_free_delay_1 sg13g2_buf_4 + PLACED ( 1348800 1776600 ) N ;
    - clkbuf_leaf_26__00879_ sg13g2_buf_4 + PLACED ( 1356000 1776600 ) N ;
    - u_core.u_clock_reset.device_engine_enable sg13g2_dfrbpq_1 + PLACED ( 1365600 1776600 ) N ;
    - u_core.u_clock_reset.u_line_monitor.bus_reset_timer sg13g2_sdfrbpq_1 + PLACED ( 1300320 1791720 ) N ;
    - u_core.u_utmi_port.u_line_control.chirp_timer sg13g2_sdfrbpq_1 + PLACED ( 1317600 1791720 ) N ;
    - u_core.u_host_engine.token_state sg13g2_sdfrbpq_1 + PLACED ( 1334880 1791720 ) N ;
    - u_core.u_device_engine.retry_count sg13g2_sdfrbpq_1 + PLACED ( 1352160 1791720 ) N ;
    - u_core.u_endpoint_table.match_index sg13g2_sdfrbpq_1 + PLACED ( 1369440 1791720 ) N ;
    - u_core.u_host_engine._0412_ sg13g2_nand2_1 + PLACED ( 1300320 1787940 ) FS ;
    - u_core.u_spi_registers.control_q sg13g2_sdfrbpq_1 + PLACED ( 600000 1992060 ) FS ;
    - u_core.u_link_phy.gen_tx_bit_4.u_delay sg13g2_dlygate4sd3_1 + PLACED ( 1900320 1806840 ) N ;
    - spare_clock_gate sg13g2_slgcp_1 + PLACED ( 1380000 1784160 ) N ;
    - spare_clock_enable sg13g2_dfrbpq_1 + PLACED ( 1388160 1784160 ) N ;
    - spare_clock_tielo sg13g2_tielo + PLACED ( 1401120 1784160 ) N ;
    - spare_clock_tiehi sg13g2_tiehi + PLACED ( 1403040 1784160 ) N ;
    - clock_delay_spare_0 sg13g2_dlygate4sd1_1 + PLACED ( 1410240 1784160 ) N ;
    - clock_delay_spare_1 sg13g2_buf_4 + PLACED ( 1417440 1784160 ) N ;
    - clkbuf_0_spare_clock sg13g2_buf_4 + PLACED ( 1424640 1784160 ) N ;
    - clkbuf_1_0_spare_clock sg13g2_buf_8 + PLACED ( 1431840 1784160 ) N ;
    - clkbuf_1_1_spare_clock sg13g2_inv_4 + PLACED ( 1439040 1784160 ) N ;
    - clkbuf_leaf_1_spare_clock sg13g2_inv_2 + PLACED ( 1446240 1784160 ) N ;
    - clkbuf_leaf_7_spare_clock sg13g2_buf_2 + PLACED ( 1453440 1784160 ) N ;
    - rebuffer7 sg13g2_buf_2 + PLACED ( 1296000 1799280 ) N ;
    - spare_i000_flop0 sg13g2_dfrbpq_1 + FIXED ( 1300320 1799280 ) N ;
    - spare_i000_flop1 sg13g2_dfrbpq_1 + FIXED ( 1313280 1799280 ) N ;
    - spare_i000_inv sg13g2_inv_1 + FIXED ( 1326240 1799280 ) N ;
    - spare_i000_nand2 sg13g2_nand2_1 + FIXED ( 1327680 1799280 ) N ;
    - spare_i000_nor2 sg13g2_nor2_1 + FIXED ( 1329600 1799280 ) N ;
    - spare_i000_and2 sg13g2_and2_1 + FIXED ( 1331520 1799280 ) N ;
    - spare_i000_or2 sg13g2_or2_1 + FIXED ( 1333920 1799280 ) N ;
    - spare_i000_aoi21 sg13g2_a21oi_1 + FIXED ( 1336320 1799280 ) N ;
    - spare_i000_oai21 sg13g2_o21ai_1 + FIXED ( 1338720 1799280 ) N ;
    - spare_i000_tielo sg13g2_tielo + FIXED ( 1341120 1799280 ) N ;
    - spare_i000_flop2 sg13g2_dfrbpq_1 + FIXED ( 1300320 1803060 ) FS ;
    - spare_i000_flop3 sg13g2_dfrbpq_1 + FIXED ( 1313280 1803060 ) FS ;
    - spare_i000_inv_b sg13g2_inv_1 + FIXED ( 1326240 1803060 ) FS ;
    - spare_i000_nand2_b sg13g2_nand2_1 + FIXED ( 1327680 1803060 ) FS ;
    - spare_i000_nor2_b sg13g2_nor2_1 + FIXED ( 1329600 1803060 ) FS ;
    - spare_i000_and2_b sg13g2_and2_1 + FIXED ( 1331520 1803060 ) FS ;
    - spare_i000_or2_b sg13g2_or2_1 + FIXED ( 1333920 1803060 ) FS ;
    - spare_i000_aoi21_b sg13g2_a21oi_1 + FIXED ( 1336320 1803060 ) FS ;
    - spare_i000_oai21_b sg13g2_o21ai_1 + FIXED ( 1338720 1803060 ) FS ;
    - spare_i000_mux2 sg13g2_mux2_1 + FIXED ( 1341120 1803060 ) FS ;
    - spare_i000_xor2 sg13g2_xor2_1 + FIXED ( 1345920 1803060 ) FS ;
    - spare_i000_buf_weak sg13g2_buf_1 + FIXED ( 1349760 1803060 ) FS ;
    - spare_i000_buf_strong sg13g2_buf_4 + FIXED ( 1351680 1803060 ) FS ;
    - spare_i000_tiehi sg13g2_tiehi + FIXED ( 1355520 1803060 ) FS ;
    - spare_i001_flop0 sg13g2_dfrbpq_1 + FIXED ( 1370400 1799280 ) N ;
    - spare_i001_flop1 sg13g2_dfrbpq_1 + FIXED ( 1383360 1799280 ) N ;
    - spare_i001_inv sg13g2_inv_1 + FIXED ( 1396320 1799280 ) N ;
    - spare_i001_nand2 sg13g2_nand2_1 + FIXED ( 1397760 1799280 ) N ;
    - spare_i001_nor2 sg13g2_nor2_1 + FIXED ( 1399680 1799280 ) N ;
    - spare_i001_and2 sg13g2_and2_1 + FIXED ( 1401600 1799280 ) N ;
    - spare_i001_or2 sg13g2_or2_1 + FIXED ( 1404000 1799280 ) N ;
    - spare_i001_aoi21 sg13g2_a21oi_1 + FIXED ( 1406400 1799280 ) N ;
    - spare_i001_oai21 sg13g2_o21ai_1 + FIXED ( 1408800 1799280 ) N ;
    - spare_i001_tielo sg13g2_tielo + FIXED ( 1411200 1799280 ) N ;
    - spare_i001_flop2 sg13g2_dfrbpq_1 + FIXED ( 1370400 1803060 ) FS ;
    - spare_i001_flop3 sg13g2_dfrbpq_1 + FIXED ( 1383360 1803060 ) FS ;
    - spare_i001_inv_b sg13g2_inv_1 + FIXED ( 1396320 1803060 ) FS ;
    - spare_i001_nand2_b sg13g2_nand2_1 + FIXED ( 1397760 1803060 ) FS ;
    - spare_i001_nor2_b sg13g2_nor2_1 + FIXED ( 1399680 1803060 ) FS ;
    - spare_i001_and2_b sg13g2_and2_1 + FIXED ( 1401600 1803060 ) FS ;
    - spare_i001_or2_b sg13g2_or2_1 + FIXED ( 1404000 1803060 ) FS ;
    - spare_i001_aoi21_b sg13g2_a21oi_1 + FIXED ( 1406400 1803060 ) FS ;
    - spare_i001_oai21_b sg13g2_o21ai_1 + FIXED ( 1408800 1803060 ) FS ;
    - spare_i001_mux2 sg13g2_mux2_1 + FIXED ( 1411200 1803060 ) FS ;
    - spare_i001_xor2 sg13g2_xor2_1 + FIXED ( 1416000 1803060 ) FS ;
    - spare_i001_buf_weak sg13g2_buf_1 + FIXED ( 1419840 1803060 ) FS ;
    - spare_i001_buf_strong sg13g2_buf_4 + FIXED ( 1421760 1803060 ) FS ;
    - spare_i001_tiehi sg13g2_tiehi + FIXED ( 1425600 1803060 ) FS ;
    - spare_i002_flop0 sg13g2_dfrbpq_1 + FIXED ( 1300320 1814400 ) N ;
    - spare_i002_inv sg13g2_inv_1 + FIXED ( 1326240 1814400 ) N ;
    - spare_i002_nand2 sg13g2_nand2_1 + FIXED ( 1327680 1814400 ) N ;
    - spare_i002_nor2 sg13g2_nor2_1 + FIXED ( 1329600 1814400 ) N ;
    - spare_i002_and2 sg13g2_and2_1 + FIXED ( 1331520 1814400 ) N ;
    - spare_i002_or2 sg13g2_or2_1 + FIXED ( 1333920 1814400 ) N ;
    - spare_i002_aoi21 sg13g2_a21oi_1 + FIXED ( 1336320 1814400 ) N ;
    - spare_i002_oai21 sg13g2_o21ai_1 + FIXED ( 1338720 1814400 ) N ;
    - spare_i002_tielo sg13g2_tielo + FIXED ( 1341120 1814400 ) N ;
    - spare_i002_flop2 sg13g2_dfrbpq_1 + FIXED ( 1300320 1818180 ) FS ;
    - spare_i002_flop3 sg13g2_dfrbpq_1 + FIXED ( 1313280 1818180 ) FS ;
    - spare_i002_inv_b sg13g2_inv_1 + FIXED ( 1326240 1818180 ) FS ;
    - spare_i002_nand2_b sg13g2_nand2_1 + FIXED ( 1327680 1818180 ) FS ;
    - spare_i002_nor2_b sg13g2_nor2_1 + FIXED ( 1329600 1818180 ) FS ;
    - spare_i002_and2_b sg13g2_and2_1 + FIXED ( 1331520 1818180 ) FS ;
    - spare_i002_or2_b sg13g2_or2_1 + FIXED ( 1333920 1818180 ) FS ;
    - spare_i002_aoi21_b sg13g2_a21oi_1 + FIXED ( 1336320 1818180 ) FS ;
    - spare_i002_oai21_b sg13g2_o21ai_1 + FIXED ( 1338720 1818180 ) FS ;
    - spare_i002_mux2 sg13g2_mux2_1 + FIXED ( 1341120 1818180 ) FS ;
    - spare_i002_xor2 sg13g2_xor2_1 + FIXED ( 1345920 1818180 ) FS ;
    - spare_i002_buf_weak sg13g2_buf_1 + FIXED ( 1349760 1818180 ) FS ;
    - spare_i002_buf_strong sg13g2_buf_4 + FIXED ( 1351680 1818180 ) FS ;
    - spare_i002_tiehi sg13g2_tiehi + FIXED ( 1355520 1818180 ) FS ;
    - spare_i003_flop0 sg13g2_dfrbpq_1 + FIXED ( 1000320 1398600 ) N ;
    - spare_i003_flop1 sg13g2_dfrbpq_1 + FIXED ( 1013280 1398600 ) N ;
    - spare_i003_inv sg13g2_inv_1 + FIXED ( 1026240 1398600 ) N ;
    - spare_i003_nand2 sg13g2_nand2_1 + FIXED ( 1027680 1398600 ) N ;
    - spare_i003_nor2 sg13g2_nor2_1 + FIXED ( 1029600 1398600 ) N ;
    - spare_i003_and2 sg13g2_and2_1 + FIXED ( 1031520 1398600 ) N ;
    - spare_i003_or2 sg13g2_or2_1 + FIXED ( 1033920 1398600 ) N ;
    - spare_i003_aoi21 sg13g2_a21oi_1 + FIXED ( 1036320 1398600 ) N ;
    - spare_i003_oai21 sg13g2_o21ai_1 + FIXED ( 1038720 1398600 ) N ;
    - spare_i003_tielo sg13g2_tielo + FIXED ( 1041120 1398600 ) N ;
    - spare_i003_flop2 sg13g2_dfrbpq_1 + FIXED ( 1000320 1402380 ) FS ;
    - spare_i003_flop3 sg13g2_dfrbpq_1 + FIXED ( 1013280 1402380 ) FS ;
    - spare_i003_inv_b sg13g2_inv_1 + FIXED ( 1026240 1402380 ) FS ;
    - spare_i003_nand2_b sg13g2_nand2_1 + FIXED ( 1027680 1402380 ) FS ;
    - spare_i003_nor2_b sg13g2_nor2_1 + FIXED ( 1029600 1402380 ) FS ;
    - spare_i003_and2_b sg13g2_and2_1 + FIXED ( 1031520 1402380 ) FS ;
    - spare_i003_or2_b sg13g2_or2_1 + FIXED ( 1033920 1402380 ) FS ;
    - spare_i003_aoi21_b sg13g2_a21oi_1 + FIXED ( 1036320 1402380 ) FS ;
    - spare_i003_oai21_b sg13g2_o21ai_1 + FIXED ( 1038720 1402380 ) FS ;
    - spare_i003_mux2 sg13g2_mux2_1 + FIXED ( 1041120 1402380 ) FS ;
    - spare_i003_xor2 sg13g2_xor2_1 + FIXED ( 1045920 1402380 ) FS ;
    - spare_i003_buf_weak sg13g2_buf_1 + FIXED ( 1049760 1402380 ) FS ;
    - spare_i003_buf_strong sg13g2_buf_4 + FIXED ( 1051680 1402380 ) FS ;
    - spare_i003_tiehi sg13g2_tiehi + FIXED ( 1055520 1402380 ) FS ;
    - spare_i004_flop0 sg13g2_dfrbpq_1 + FIXED ( 600000 1999620 ) N ;
    - spare_i004_flop1 sg13g2_dfrbpq_1 + FIXED ( 612960 1999620 ) N ;
    - spare_i004_inv sg13g2_inv_1 + FIXED ( 625920 1999620 ) N ;
    - spare_i004_nand2 sg13g2_nand2_1 + FIXED ( 627360 1999620 ) N ;
    - spare_i004_nor2 sg13g2_nor2_1 + FIXED ( 629280 1999620 ) N ;
    - spare_i004_and2 sg13g2_and2_1 + FIXED ( 631200 1999620 ) N ;
    - spare_i004_or2 sg13g2_or2_1 + FIXED ( 633600 1999620 ) N ;
    - spare_i004_aoi21 sg13g2_a21oi_1 + FIXED ( 636000 1999620 ) N ;
    - spare_i004_oai21 sg13g2_o21ai_1 + FIXED ( 638400 1999620 ) N ;
    - spare_i004_tielo sg13g2_tielo + FIXED ( 640800 1999620 ) N ;
    - spare_i004_flop2 sg13g2_dfrbpq_1 + FIXED ( 600000 2003400 ) FS ;
    - spare_i004_flop3 sg13g2_dfrbpq_1 + FIXED ( 612960 2003400 ) FS ;
    - spare_i004_inv_b sg13g2_inv_1 + FIXED ( 625920 2003400 ) FS ;
    - spare_i004_nand2_b sg13g2_nand2_1 + FIXED ( 627360 2003400 ) FS ;
    - spare_i004_nor2_b sg13g2_nor2_1 + FIXED ( 629280 2003400 ) FS ;
    - spare_i004_and2_b sg13g2_and2_1 + FIXED ( 631200 2003400 ) FS ;
    - spare_i004_or2_b sg13g2_or2_1 + FIXED ( 633600 2003400 ) FS ;
    - spare_i004_aoi21_b sg13g2_a21oi_1 + FIXED ( 636000 2003400 ) FS ;
    - spare_i004_oai21_b sg13g2_o21ai_1 + FIXED ( 638400 2003400 ) FS ;
    - spare_i004_mux2 sg13g2_mux2_1 + FIXED ( 640800 2003400 ) FS ;
    - spare_i004_xor2 sg13g2_xor2_1 + FIXED ( 645600 2003400 ) FS ;
    - spare_i004_buf_weak sg13g2_buf_1 + FIXED ( 649440 2003400 ) FS ;
    - spare_i004_buf_strong sg13g2_buf_4 + FIXED ( 651360 2003400 ) FS ;
    - spare_i004_tiehi sg13g2_tiehi + FIXED ( 655200 2003400 ) FS ;
    - spare_i005_flop0 sg13g2_dfrbpq_1 + FIXED ( 1700160 1198260 ) N ;
    - spare_i005_flop1 sg13g2_dfrbpq_1 + FIXED ( 1713120 1198260 ) N ;
    - spare_i005_inv sg13g2_inv_1 + FIXED ( 1726080 1198260 ) N ;
    - spare_i005_nand2 sg13g2_nand2_1 + FIXED ( 1727520 1198260 ) N ;
    - spare_i005_nor2 sg13g2_nor2_1 + FIXED ( 1729440 1198260 ) N ;
    - spare_i005_and2 sg13g2_and2_1 + FIXED ( 1731360 1198260 ) N ;
    - spare_i005_or2 sg13g2_or2_1 + FIXED ( 1733760 1198260 ) N ;
    - spare_i005_aoi21 sg13g2_a21oi_1 + FIXED ( 1736160 1198260 ) N ;
    - spare_i005_oai21 sg13g2_o21ai_1 + FIXED ( 1738560 1198260 ) N ;
    - spare_i005_tielo sg13g2_tielo + FIXED ( 1740960 1198260 ) N ;
    - spare_i005_flop2 sg13g2_dfrbpq_1 + FIXED ( 1700160 1202040 ) FS ;
    - spare_i005_flop3 sg13g2_dfrbpq_1 + FIXED ( 1713120 1202040 ) FS ;
    - spare_i005_inv_b sg13g2_inv_1 + FIXED ( 1726080 1202040 ) FS ;
    - spare_i005_nand2_b sg13g2_nand2_1 + FIXED ( 1727520 1202040 ) FS ;
    - spare_i005_nor2_b sg13g2_nor2_1 + FIXED ( 1729440 1202040 ) FS ;
    - spare_i005_and2_b sg13g2_and2_1 + FIXED ( 1731360 1202040 ) FS ;
    - spare_i005_or2_b sg13g2_or2_1 + FIXED ( 1733760 1202040 ) FS ;
    - spare_i005_aoi21_b sg13g2_a21oi_1 + FIXED ( 1736160 1202040 ) FS ;
    - spare_i005_oai21_b sg13g2_o21ai_1 + FIXED ( 1738560 1202040 ) FS ;
    - spare_i005_mux2 sg13g2_mux2_1 + FIXED ( 1740960 1202040 ) FS ;
    - spare_i005_xor2 sg13g2_xor2_1 + FIXED ( 1745760 1202040 ) FS ;
    - spare_i005_buf_weak sg13g2_buf_1 + FIXED ( 1749600 1202040 ) FS ;
    - spare_i005_buf_strong sg13g2_buf_4 + FIXED ( 1751520 1202040 ) FS ;
    - spare_i005_tiehi sg13g2_tiehi + FIXED ( 1755360 1202040 ) FS ;
    - spare_i006_flop0 sg13g2_dfrbpq_1 + FIXED ( 900000 601020 ) N ;
    - spare_i006_flop1 sg13g2_dfrbpq_1 + FIXED ( 912960 601020 ) N ;
    - spare_i006_inv sg13g2_inv_1 + FIXED ( 925920 601020 ) N ;
    - spare_i006_nand2 sg13g2_nand2_1 + FIXED ( 927360 601020 ) N ;
    - spare_i006_nor2 sg13g2_nor2_1 + FIXED ( 929280 601020 ) N ;
    - spare_i006_and2 sg13g2_and2_1 + FIXED ( 931200 601020 ) N ;
    - spare_i006_or2 sg13g2_or2_1 + FIXED ( 933600 601020 ) N ;
    - spare_i006_aoi21 sg13g2_a21oi_1 + FIXED ( 936000 601020 ) N ;
    - spare_i006_oai21 sg13g2_o21ai_1 + FIXED ( 938400 601020 ) N ;
    - spare_i006_tielo sg13g2_tielo + FIXED ( 940800 601020 ) N ;
    - spare_i006_flop2 sg13g2_dfrbpq_1 + FIXED ( 900000 604800 ) FS ;
    - spare_i006_flop3 sg13g2_dfrbpq_1 + FIXED ( 912960 604800 ) FS ;
    - spare_i006_inv_b sg13g2_inv_1 + FIXED ( 925920 604800 ) FS ;
    - spare_i006_nand2_b sg13g2_nand2_1 + FIXED ( 927360 604800 ) FS ;
    - spare_i006_nor2_b sg13g2_nor2_1 + FIXED ( 929280 604800 ) FS ;
    - spare_i006_and2_b sg13g2_and2_1 + FIXED ( 931200 604800 ) FS ;
    - spare_i006_or2_b sg13g2_or2_1 + FIXED ( 933600 604800 ) FS ;
    - spare_i006_aoi21_b sg13g2_a21oi_1 + FIXED ( 936000 604800 ) FS ;
    - spare_i006_oai21_b sg13g2_o21ai_1 + FIXED ( 938400 604800 ) FS ;
    - spare_i006_mux2 sg13g2_mux2_1 + FIXED ( 940800 604800 ) FS ;
    - spare_i006_xor2 sg13g2_xor2_1 + FIXED ( 945600 604800 ) FS ;
    - spare_i006_buf_weak sg13g2_buf_1 + FIXED ( 949440 604800 ) FS ;
    - spare_i006_buf_strong sg13g2_buf_4 + FIXED ( 951360 604800 ) FS ;
    - spare_i006_tiehi sg13g2_tiehi + FIXED ( 955200 604800 ) FS ;
    - spare_i007_flop0 sg13g2_dfrbpq_1 + FIXED ( 1800000 801360 ) N ;
    - spare_i007_flop1 sg13g2_dfrbpq_1 + FIXED ( 1812960 801360 ) N ;
    - spare_i007_inv sg13g2_inv_1 + FIXED ( 1825920 801360 ) N ;
    - spare_i007_nand2 sg13g2_nand2_1 + FIXED ( 1827360 801360 ) N ;
    - spare_i007_nor2 sg13g2_nor2_1 + FIXED ( 1829280 801360 ) N ;
    - spare_i007_and2 sg13g2_and2_1 + FIXED ( 1831200 801360 ) N ;
    - spare_i007_or2 sg13g2_or2_1 + FIXED ( 1833600 801360 ) N ;
    - spare_i007_aoi21 sg13g2_a21oi_1 + FIXED ( 1836000 801360 ) N ;
    - spare_i007_oai21 sg13g2_o21ai_1 + FIXED ( 1838400 801360 ) N ;
    - spare_i007_tielo sg13g2_tielo + FIXED ( 1840800 801360 ) N ;
    - spare_i007_flop2 sg13g2_dfrbpq_1 + FIXED ( 1800000 805140 ) FS ;
    - spare_i007_flop3 sg13g2_dfrbpq_1 + FIXED ( 1812960 805140 ) FS ;
    - spare_i007_inv_b sg13g2_inv_1 + FIXED ( 1825920 805140 ) FS ;
    - spare_i007_nand2_b sg13g2_nand2_1 + FIXED ( 1827360 805140 ) FS ;
    - spare_i007_nor2_b sg13g2_nor2_1 + FIXED ( 1829280 805140 ) FS ;
    - spare_i007_and2_b sg13g2_and2_1 + FIXED ( 1831200 805140 ) FS ;
    - spare_i007_or2_b sg13g2_or2_1 + FIXED ( 1833600 805140 ) FS ;
    - spare_i007_aoi21_b sg13g2_a21oi_1 + FIXED ( 1836000 805140 ) FS ;
    - spare_i007_oai21_b sg13g2_o21ai_1 + FIXED ( 1838400 805140 ) FS ;
    - spare_i007_mux2 sg13g2_mux2_1 + FIXED ( 1840800 805140 ) FS ;
    - spare_i007_xor2 sg13g2_xor2_1 + FIXED ( 1845600 805140 ) FS ;
    - spare_i007_buf_weak sg13g2_buf_1 + FIXED ( 1849440 805140 ) FS ;
    - spare_i007_buf_strong sg13g2_buf_4 + FIXED ( 1851360 805140 ) FS ;
    - spare_i007_tiehi sg13g2_tiehi + FIXED ( 1855200 805140 ) FS ;
    - spare_clock_buf sg13g2_buf_1 + FIXED ( 1430400 1776600 ) N ;
    - spare_i008_flop4 sg13g2_dfrbpq_1 + FIXED ( 1100160 1799280 ) N ;
    - spare_i006_cgate sg13g2_slgcp_1 + FIXED ( 957120 601020 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - core_clk ( PIN core_clk ) ( u_pad_south_core_clk.u_cell pad ) + USE CLOCK ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 365280 366660 ) ( 2327040 366660 ) ;
END SPECIALNETS
NETS 38 ;
    - _00879_ ( u_pad_south_core_clk.u_cell p2c ) ( clkbuf_0__00879_ A ) + USE CLOCK ;
    - clknet_0__00879_ ( clkbuf_0__00879_ Y ) ( clkbuf_leaf_0__00879_ A ) + USE CLOCK ;
    - clknet_leaf_0__00879_ ( clkbuf_leaf_0__00879_ Y ) ( core_clock_shared_buffer A ) ( u_core.u_clock_reset.u_host_engine_gate.u_cell CLK ) ( spare_clock_gate CLK ) + USE CLOCK ;
    - core_clock_shared ( core_clock_shared_buffer X ) ( core_clock_free_delay_0 A ) + USE CLOCK ;
    - u_core.u_clock_reset.host_engine_clock ( u_core.u_clock_reset.u_host_engine_gate.u_cell GCLK ) ( u_core.u_clock_reset.u_line_monitor.bus_reset_timer CLK ) ( u_core.u_utmi_port.u_line_control.chirp_timer CLK ) ( u_core.u_host_engine.token_state CLK ) ( u_core.u_endpoint_table.match_index CLK ) ( u_core.u_spi_registers.control_q CLK ) ( spare_clock_enable CLK ) ( spare_i003_flop2 CLK ) + USE CLOCK ;
    - core_clock_free_delay_net_0 ( core_clock_free_delay_0 X ) ( core_clock_free_delay_1 A ) + USE CLOCK ;
    - core_clock_free ( core_clock_free_delay_1 X ) ( clkbuf_leaf_26__00879_ A ) + USE CLOCK ;
    - clknet_leaf_26__00879_ ( clkbuf_leaf_26__00879_ X ) ( u_core.u_clock_reset.device_engine_enable CLK ) ( spare_i005_flop3 CLK ) + USE CLOCK ;
    - clknet_leaf_7_spare_clock ( u_core.u_device_engine.retry_count CLK ) ( clkbuf_leaf_7_spare_clock X ) ( spare_i007_flop0 CLK ) ( spare_i007_flop1 CLK ) ( spare_i007_flop2 CLK ) ( spare_i007_flop3 CLK ) + USE CLOCK ;
    - u_core.u_host_engine.token_q ( u_core.u_host_engine.token_state Q ) + USE SIGNAL ;
    - u_core.u_host_engine.token_next ( u_core.u_host_engine._0412_ Y ) ( u_core.u_host_engine.token_state D ) ( spare_clock_enable D ) + USE SIGNAL ;
    - spare_clock_lo ( spare_clock_tielo L_LO ) ( spare_clock_gate SCE ) + USE SIGNAL ;
    - spare_clock_hi ( spare_clock_tiehi L_HI ) ( spare_clock_gate GATE ) ( spare_clock_enable RESET_B ) + USE SIGNAL ;
    - clock_delay_spare_in ( spare_clock_gate GCLK ) ( clock_delay_spare_0 A ) + USE CLOCK ;
    - spare_clock_run ( spare_clock_enable Q ) + USE SIGNAL ;
    - clock_delay_spare_net_0 ( clock_delay_spare_0 X ) ( clock_delay_spare_1 A ) + USE CLOCK ;
    - spare_clock ( clock_delay_spare_1 X ) ( clkbuf_0_spare_clock A ) + USE CLOCK ;
    - clknet_0_spare_clock ( clkbuf_0_spare_clock X ) ( clkbuf_1_0_spare_clock A ) ( clkbuf_1_1_spare_clock A ) + USE CLOCK ;
    - clknet_1_0_spare_clock ( clkbuf_1_0_spare_clock X ) ( clkbuf_leaf_7_spare_clock A ) ( rebuffer7 A ) + USE CLOCK ;
    - clknet_1_1_spare_clock ( clkbuf_1_1_spare_clock Y ) ( clkbuf_leaf_1_spare_clock A ) ( spare_i004_flop0 CLK ) + USE CLOCK ;
    - clknet_leaf_1_spare_clock ( clkbuf_leaf_1_spare_clock Y ) ( spare_i001_flop0 CLK ) ( spare_i001_flop1 CLK ) ( spare_i001_flop2 CLK ) ( spare_i001_flop3 CLK ) ( spare_i002_flop0 CLK ) ( spare_i002_flop2 CLK ) ( spare_i002_flop3 CLK ) ( spare_i003_flop0 CLK ) ( spare_i003_flop1 CLK ) ( spare_i003_flop3 CLK ) ( spare_i004_flop1 CLK ) ( spare_i004_flop2 CLK ) ( spare_i004_flop3 CLK ) ( spare_i005_flop0 CLK ) ( spare_i005_flop1 CLK ) ( spare_i005_flop2 CLK ) ( spare_i006_flop0 CLK ) ( spare_i006_flop1 CLK ) ( spare_i006_flop2 CLK ) ( spare_i006_flop3 CLK ) + USE CLOCK ;
    - net41 ( rebuffer7 X ) ( spare_i000_flop0 CLK ) ( spare_i000_flop1 CLK ) ( spare_i000_flop2 CLK ) ( spare_i000_flop3 CLK ) + USE CLOCK ;
    - spare_i000_lo ( spare_i000_flop0 D ) ( spare_i000_flop1 D ) ( spare_i000_inv A ) ( spare_i000_nor2 A ) ( spare_i000_nor2 B ) ( spare_i000_or2 A ) ( spare_i000_or2 B ) ( spare_i000_aoi21 A1 ) ( spare_i000_aoi21 A2 ) ( spare_i000_aoi21 B1 ) ( spare_i000_oai21 A1 ) ( spare_i000_oai21 A2 ) ( spare_i000_oai21 B1 ) ( spare_i000_flop2 D ) ( spare_i000_flop3 D ) ( spare_i000_inv_b A ) ( spare_i000_nor2_b A ) ( spare_i000_nor2_b B ) ( spare_i000_or2_b A ) ( spare_i000_or2_b B ) ( spare_i000_aoi21_b A1 ) ( spare_i000_aoi21_b A2 ) ( spare_i000_aoi21_b B1 ) ( spare_i000_oai21_b A1 ) ( spare_i000_oai21_b A2 ) ( spare_i000_oai21_b B1 ) ( spare_i000_mux2 A0 ) ( spare_i000_mux2 A1 ) ( spare_i000_mux2 S ) ( spare_i000_xor2 A ) ( spare_i000_xor2 B ) ( spare_i000_buf_weak A ) ( spare_i000_buf_strong A ) ( spare_i000_tielo L_LO ) + USE SIGNAL ;
    - spare_i000_hi ( spare_i000_flop0 RESET_B ) ( spare_i000_flop1 RESET_B ) ( spare_i000_nand2 A ) ( spare_i000_nand2 B ) ( spare_i000_and2 A ) ( spare_i000_and2 B ) ( spare_i000_flop2 RESET_B ) ( spare_i000_flop3 RESET_B ) ( spare_i000_nand2_b A ) ( spare_i000_nand2_b B ) ( spare_i000_and2_b A ) ( spare_i000_and2_b B ) ( spare_i000_tiehi L_HI ) + USE SIGNAL ;
    - spare_i001_lo ( spare_i001_flop0 D ) ( spare_i001_flop1 D ) ( spare_i001_inv A ) ( spare_i001_nor2 A ) ( spare_i001_nor2 B ) ( spare_i001_or2 A ) ( spare_i001_or2 B ) ( spare_i001_aoi21 A1 ) ( spare_i001_aoi21 A2 ) ( spare_i001_aoi21 B1 ) ( spare_i001_oai21 A1 ) ( spare_i001_oai21 A2 ) ( spare_i001_oai21 B1 ) ( spare_i001_flop2 D ) ( spare_i001_flop3 D ) ( spare_i001_inv_b A ) ( spare_i001_nor2_b A ) ( spare_i001_nor2_b B ) ( spare_i001_or2_b A ) ( spare_i001_or2_b B ) ( spare_i001_aoi21_b A1 ) ( spare_i001_aoi21_b A2 ) ( spare_i001_aoi21_b B1 ) ( spare_i001_oai21_b A1 ) ( spare_i001_oai21_b A2 ) ( spare_i001_oai21_b B1 ) ( spare_i001_mux2 A0 ) ( spare_i001_mux2 A1 ) ( spare_i001_mux2 S ) ( spare_i001_xor2 A ) ( spare_i001_xor2 B ) ( spare_i001_buf_weak A ) ( spare_i001_buf_strong A ) ( spare_i001_tielo L_LO ) + USE SIGNAL ;
    - spare_i001_hi ( spare_i001_flop0 RESET_B ) ( spare_i001_flop1 RESET_B ) ( spare_i001_nand2 A ) ( spare_i001_nand2 B ) ( spare_i001_and2 A ) ( spare_i001_and2 B ) ( spare_i001_flop2 RESET_B ) ( spare_i001_flop3 RESET_B ) ( spare_i001_nand2_b A ) ( spare_i001_nand2_b B ) ( spare_i001_and2_b A ) ( spare_i001_and2_b B ) ( spare_i001_tiehi L_HI ) + USE SIGNAL ;
    - spare_i002_lo ( spare_i002_flop0 D ) ( spare_i002_inv A ) ( spare_i002_nor2 A ) ( spare_i002_nor2 B ) ( spare_i002_or2 A ) ( spare_i002_or2 B ) ( spare_i002_aoi21 A1 ) ( spare_i002_aoi21 A2 ) ( spare_i002_aoi21 B1 ) ( spare_i002_oai21 A1 ) ( spare_i002_oai21 A2 ) ( spare_i002_oai21 B1 ) ( spare_i002_flop2 D ) ( spare_i002_flop3 D ) ( spare_i002_inv_b A ) ( spare_i002_nor2_b A ) ( spare_i002_nor2_b B ) ( spare_i002_or2_b A ) ( spare_i002_or2_b B ) ( spare_i002_aoi21_b A1 ) ( spare_i002_aoi21_b A2 ) ( spare_i002_aoi21_b B1 ) ( spare_i002_oai21_b A1 ) ( spare_i002_oai21_b A2 ) ( spare_i002_oai21_b B1 ) ( spare_i002_mux2 A0 ) ( spare_i002_mux2 A1 ) ( spare_i002_mux2 S ) ( spare_i002_xor2 A ) ( spare_i002_xor2 B ) ( spare_i002_buf_weak A ) ( spare_i002_buf_strong A ) ( spare_i002_tielo L_LO ) + USE SIGNAL ;
    - spare_i002_hi ( spare_i002_flop0 RESET_B ) ( spare_i002_nand2 A ) ( spare_i002_nand2 B ) ( spare_i002_and2 A ) ( spare_i002_and2 B ) ( spare_i002_flop2 RESET_B ) ( spare_i002_flop3 RESET_B ) ( spare_i002_nand2_b A ) ( spare_i002_nand2_b B ) ( spare_i002_and2_b A ) ( spare_i002_and2_b B ) ( spare_i002_tiehi L_HI ) + USE SIGNAL ;
    - spare_i003_lo ( spare_i003_flop0 D ) ( spare_i003_flop1 D ) ( spare_i003_inv A ) ( spare_i003_nor2 A ) ( spare_i003_nor2 B ) ( spare_i003_or2 A ) ( spare_i003_or2 B ) ( spare_i003_aoi21 A1 ) ( spare_i003_aoi21 A2 ) ( spare_i003_aoi21 B1 ) ( spare_i003_oai21 A1 ) ( spare_i003_oai21 A2 ) ( spare_i003_oai21 B1 ) ( spare_i003_flop2 D ) ( spare_i003_flop3 D ) ( spare_i003_inv_b A ) ( spare_i003_nor2_b A ) ( spare_i003_nor2_b B ) ( spare_i003_or2_b A ) ( spare_i003_or2_b B ) ( spare_i003_aoi21_b A1 ) ( spare_i003_aoi21_b A2 ) ( spare_i003_aoi21_b B1 ) ( spare_i003_oai21_b A1 ) ( spare_i003_oai21_b A2 ) ( spare_i003_oai21_b B1 ) ( spare_i003_mux2 A0 ) ( spare_i003_mux2 A1 ) ( spare_i003_mux2 S ) ( spare_i003_xor2 A ) ( spare_i003_xor2 B ) ( spare_i003_buf_weak A ) ( spare_i003_buf_strong A ) ( spare_i003_tielo L_LO ) + USE SIGNAL ;
    - spare_i003_hi ( spare_i003_flop0 RESET_B ) ( spare_i003_flop1 RESET_B ) ( spare_i003_nand2 A ) ( spare_i003_nand2 B ) ( spare_i003_and2 A ) ( spare_i003_and2 B ) ( spare_i003_flop2 RESET_B ) ( spare_i003_flop3 RESET_B ) ( spare_i003_nand2_b A ) ( spare_i003_nand2_b B ) ( spare_i003_and2_b A ) ( spare_i003_and2_b B ) ( spare_i003_tiehi L_HI ) + USE SIGNAL ;
    - spare_i004_lo ( spare_i004_flop0 D ) ( spare_i004_flop1 D ) ( spare_i004_inv A ) ( spare_i004_nor2 A ) ( spare_i004_nor2 B ) ( spare_i004_or2 A ) ( spare_i004_or2 B ) ( spare_i004_aoi21 A1 ) ( spare_i004_aoi21 A2 ) ( spare_i004_aoi21 B1 ) ( spare_i004_oai21 A1 ) ( spare_i004_oai21 A2 ) ( spare_i004_oai21 B1 ) ( spare_i004_flop2 D ) ( spare_i004_flop3 D ) ( spare_i004_inv_b A ) ( spare_i004_nor2_b A ) ( spare_i004_nor2_b B ) ( spare_i004_or2_b A ) ( spare_i004_or2_b B ) ( spare_i004_aoi21_b A1 ) ( spare_i004_aoi21_b A2 ) ( spare_i004_aoi21_b B1 ) ( spare_i004_oai21_b A1 ) ( spare_i004_oai21_b A2 ) ( spare_i004_oai21_b B1 ) ( spare_i004_mux2 A0 ) ( spare_i004_mux2 A1 ) ( spare_i004_mux2 S ) ( spare_i004_xor2 A ) ( spare_i004_xor2 B ) ( spare_i004_buf_weak A ) ( spare_i004_buf_strong A ) ( spare_i004_tielo L_LO ) + USE SIGNAL ;
    - spare_i004_hi ( spare_i004_flop0 RESET_B ) ( spare_i004_flop1 RESET_B ) ( spare_i004_nand2 A ) ( spare_i004_nand2 B ) ( spare_i004_and2 A ) ( spare_i004_and2 B ) ( spare_i004_flop2 RESET_B ) ( spare_i004_flop3 RESET_B ) ( spare_i004_nand2_b A ) ( spare_i004_nand2_b B ) ( spare_i004_and2_b A ) ( spare_i004_and2_b B ) ( spare_i004_tiehi L_HI ) + USE SIGNAL ;
    - spare_i005_lo ( spare_i005_flop0 D ) ( spare_i005_flop1 D ) ( spare_i005_inv A ) ( spare_i005_nor2 A ) ( spare_i005_nor2 B ) ( spare_i005_or2 A ) ( spare_i005_or2 B ) ( spare_i005_aoi21 A1 ) ( spare_i005_aoi21 A2 ) ( spare_i005_aoi21 B1 ) ( spare_i005_oai21 A1 ) ( spare_i005_oai21 A2 ) ( spare_i005_oai21 B1 ) ( spare_i005_flop2 D ) ( spare_i005_flop3 D ) ( spare_i005_inv_b A ) ( spare_i005_nor2_b A ) ( spare_i005_nor2_b B ) ( spare_i005_or2_b A ) ( spare_i005_or2_b B ) ( spare_i005_aoi21_b A1 ) ( spare_i005_aoi21_b A2 ) ( spare_i005_aoi21_b B1 ) ( spare_i005_oai21_b A1 ) ( spare_i005_oai21_b A2 ) ( spare_i005_oai21_b B1 ) ( spare_i005_mux2 A0 ) ( spare_i005_mux2 A1 ) ( spare_i005_mux2 S ) ( spare_i005_xor2 A ) ( spare_i005_xor2 B ) ( spare_i005_buf_weak A ) ( spare_i005_buf_strong A ) ( spare_i005_tielo L_LO ) + USE SIGNAL ;
    - spare_i005_hi ( spare_i005_flop0 RESET_B ) ( spare_i005_flop1 RESET_B ) ( spare_i005_nand2 A ) ( spare_i005_nand2 B ) ( spare_i005_and2 A ) ( spare_i005_and2 B ) ( spare_i005_flop2 RESET_B ) ( spare_i005_flop3 RESET_B ) ( spare_i005_nand2_b A ) ( spare_i005_nand2_b B ) ( spare_i005_and2_b A ) ( spare_i005_and2_b B ) ( spare_i005_tiehi L_HI ) + USE SIGNAL ;
    - spare_i006_lo ( spare_i006_flop0 D ) ( spare_i006_flop1 D ) ( spare_i006_inv A ) ( spare_i006_nor2 A ) ( spare_i006_nor2 B ) ( spare_i006_or2 A ) ( spare_i006_or2 B ) ( spare_i006_aoi21 A1 ) ( spare_i006_aoi21 A2 ) ( spare_i006_aoi21 B1 ) ( spare_i006_oai21 A1 ) ( spare_i006_oai21 A2 ) ( spare_i006_oai21 B1 ) ( spare_i006_flop2 D ) ( spare_i006_flop3 D ) ( spare_i006_inv_b A ) ( spare_i006_nor2_b A ) ( spare_i006_nor2_b B ) ( spare_i006_or2_b A ) ( spare_i006_or2_b B ) ( spare_i006_aoi21_b A1 ) ( spare_i006_aoi21_b A2 ) ( spare_i006_aoi21_b B1 ) ( spare_i006_oai21_b A1 ) ( spare_i006_oai21_b A2 ) ( spare_i006_oai21_b B1 ) ( spare_i006_mux2 A0 ) ( spare_i006_mux2 A1 ) ( spare_i006_mux2 S ) ( spare_i006_xor2 A ) ( spare_i006_xor2 B ) ( spare_i006_buf_weak A ) ( spare_i006_buf_strong A ) ( spare_i006_tielo L_LO ) + USE SIGNAL ;
    - spare_i006_hi ( spare_i006_flop0 RESET_B ) ( spare_i006_flop1 RESET_B ) ( spare_i006_nand2 A ) ( spare_i006_nand2 B ) ( spare_i006_and2 A ) ( spare_i006_and2 B ) ( spare_i006_flop2 RESET_B ) ( spare_i006_flop3 RESET_B ) ( spare_i006_nand2_b A ) ( spare_i006_nand2_b B ) ( spare_i006_and2_b A ) ( spare_i006_and2_b B ) ( spare_i006_tiehi L_HI ) + USE SIGNAL ;
    - spare_i007_lo ( spare_i007_flop0 D ) ( spare_i007_flop1 D ) ( spare_i007_inv A ) ( spare_i007_nor2 A ) ( spare_i007_nor2 B ) ( spare_i007_or2 A ) ( spare_i007_or2 B ) ( spare_i007_aoi21 A1 ) ( spare_i007_aoi21 A2 ) ( spare_i007_aoi21 B1 ) ( spare_i007_oai21 A1 ) ( spare_i007_oai21 A2 ) ( spare_i007_oai21 B1 ) ( spare_i007_flop2 D ) ( spare_i007_flop3 D ) ( spare_i007_inv_b A ) ( spare_i007_nor2_b A ) ( spare_i007_nor2_b B ) ( spare_i007_or2_b A ) ( spare_i007_or2_b B ) ( spare_i007_aoi21_b A1 ) ( spare_i007_aoi21_b A2 ) ( spare_i007_aoi21_b B1 ) ( spare_i007_oai21_b A1 ) ( spare_i007_oai21_b A2 ) ( spare_i007_oai21_b B1 ) ( spare_i007_mux2 A0 ) ( spare_i007_mux2 A1 ) ( spare_i007_mux2 S ) ( spare_i007_xor2 A ) ( spare_i007_xor2 B ) ( spare_i007_buf_weak A ) ( spare_i007_buf_strong A ) ( spare_i007_tielo L_LO ) + USE SIGNAL ;
    - spare_i007_hi ( spare_i007_flop0 RESET_B ) ( spare_i007_flop1 RESET_B ) ( spare_i007_nand2 A ) ( spare_i007_nand2 B ) ( spare_i007_and2 A ) ( spare_i007_and2 B ) ( spare_i007_flop2 RESET_B ) ( spare_i007_flop3 RESET_B ) ( spare_i007_nand2_b A ) ( spare_i007_nand2_b B ) ( spare_i007_and2_b A ) ( spare_i007_and2_b B ) ( spare_i007_tiehi L_HI ) + USE SIGNAL ;
END NETS
END DESIGN
