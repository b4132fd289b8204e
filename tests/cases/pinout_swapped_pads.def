# Pad ring of the final layout, with the pads of link_rx_data[1] and link_rx_data[2] and their bond
# pads trading places
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tortona ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2692000 2692000 ) ;
COMPONENTS 168 ;
    - IO_BOND_u_pad_east_iovdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 2213000 ) W ;
    - IO_BOND_u_pad_east_iovss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 2295000 ) W ;
    - IO_BOND_u_pad_east_link_lock.u_cell bondpad_70x70 + FIXED ( 2552000 327000 ) W ;
    - IO_BOND_u_pad_east_link_rx_clk.u_cell bondpad_70x70 + FIXED ( 2552000 1557000 ) W ;
    - IO_BOND_u_pad_east_link_rx_ctl.u_cell bondpad_70x70 + FIXED ( 2552000 1967000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_0.u_cell bondpad_70x70 + FIXED ( 2552000 1229000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_1.u_cell bondpad_70x70 + FIXED ( 2552000 1393000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_2.u_cell bondpad_70x70 + FIXED ( 2552000 1311000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_3.u_cell bondpad_70x70 + FIXED ( 2552000 1475000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_4.u_cell bondpad_70x70 + FIXED ( 2552000 1639000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_5.u_cell bondpad_70x70 + FIXED ( 2552000 1721000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_6.u_cell bondpad_70x70 + FIXED ( 2552000 1803000 ) W ;
    - IO_BOND_u_pad_east_link_rx_data_7.u_cell bondpad_70x70 + FIXED ( 2552000 1885000 ) W ;
    - IO_BOND_u_pad_east_link_tx_clk.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 819000 ) W ;
    - IO_BOND_u_pad_east_link_tx_ctl.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 409000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 1147000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_1.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 1065000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_2.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 983000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_3.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 901000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_4.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 737000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_5.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 655000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_6.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 573000 ) W ;
    - IO_BOND_u_pad_east_link_tx_data_7.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 491000 ) W ;
    - IO_BOND_u_pad_east_vdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 2049000 ) W ;
    - IO_BOND_u_pad_east_vss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2552000 2131000 ) W ;
    - IO_BOND_u_pad_north_iovdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2183000 2552000 ) FS ;
    - IO_BOND_u_pad_north_iovss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2280000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 342000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_1.gen_cell.u_cell bondpad_70x70 + FIXED ( 439000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_10.gen_cell.u_cell bondpad_70x70 + FIXED ( 1311000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_11.gen_cell.u_cell bondpad_70x70 + FIXED ( 1408000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_12.gen_cell.u_cell bondpad_70x70 + FIXED ( 1505000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_13.gen_cell.u_cell bondpad_70x70 + FIXED ( 1602000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_14.gen_cell.u_cell bondpad_70x70 + FIXED ( 1699000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_15.gen_cell.u_cell bondpad_70x70 + FIXED ( 1796000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_2.gen_cell.u_cell bondpad_70x70 + FIXED ( 536000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_3.gen_cell.u_cell bondpad_70x70 + FIXED ( 633000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_4.gen_cell.u_cell bondpad_70x70 + FIXED ( 730000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_5.gen_cell.u_cell bondpad_70x70 + FIXED ( 826000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_6.gen_cell.u_cell bondpad_70x70 + FIXED ( 923000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_7.gen_cell.u_cell bondpad_70x70 + FIXED ( 1020000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_8.gen_cell.u_cell bondpad_70x70 + FIXED ( 1117000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_data_9.gen_cell.u_cell bondpad_70x70 + FIXED ( 1214000 2552000 ) FS ;
    - IO_BOND_u_pad_north_utmi_validh.gen_cell.u_cell bondpad_70x70 + FIXED ( 1892000 2552000 ) FS ;
    - IO_BOND_u_pad_north_vdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 1989000 2552000 ) FS ;
    - IO_BOND_u_pad_north_vss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 2086000 2552000 ) FS ;
    - IO_BOND_u_pad_south_core_clk.u_cell bondpad_70x70 + FIXED ( 1248000 70000 ) N ;
    - IO_BOND_u_pad_south_iovdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 1123000 70000 ) N ;
    - IO_BOND_u_pad_south_iovss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 1374000 70000 ) N ;
    - IO_BOND_u_pad_south_irq_n.gen_cell.u_cell bondpad_70x70 + FIXED ( 2252000 70000 ) N ;
    - IO_BOND_u_pad_south_role_strap.u_cell bondpad_70x70 + FIXED ( 496000 70000 ) N ;
    - IO_BOND_u_pad_south_rst_n.u_cell bondpad_70x70 + FIXED ( 370000 70000 ) N ;
    - IO_BOND_u_pad_south_scan_en.u_cell bondpad_70x70 + FIXED ( 872000 70000 ) N ;
    - IO_BOND_u_pad_south_spi_cs_n.u_cell bondpad_70x70 + FIXED ( 1750000 70000 ) N ;
    - IO_BOND_u_pad_south_spi_miso.gen_cell.u_cell bondpad_70x70 + FIXED ( 2126000 70000 ) N ;
    - IO_BOND_u_pad_south_spi_mosi.u_cell bondpad_70x70 + FIXED ( 2001000 70000 ) N ;
    - IO_BOND_u_pad_south_spi_sclk.u_cell bondpad_70x70 + FIXED ( 1625000 70000 ) N ;
    - IO_BOND_u_pad_south_test_mode.u_cell bondpad_70x70 + FIXED ( 747000 70000 ) N ;
    - IO_BOND_u_pad_south_vdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 621000 70000 ) N ;
    - IO_BOND_u_pad_south_vdd_1.gen_cell.u_cell bondpad_70x70 + FIXED ( 1499000 70000 ) N ;
    - IO_BOND_u_pad_south_vss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 997000 70000 ) N ;
    - IO_BOND_u_pad_south_vss_1.gen_cell.u_cell bondpad_70x70 + FIXED ( 1875000 70000 ) N ;
    - IO_BOND_u_pad_west_iovdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 1265000 ) FW ;
    - IO_BOND_u_pad_west_iovss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 1728000 ) FW ;
    - IO_BOND_u_pad_west_utmi_clk.u_cell bondpad_70x70 + FIXED ( 70000 2284000 ) FW ;
    - IO_BOND_u_pad_west_utmi_dmpulldown.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 523000 ) FW ;
    - IO_BOND_u_pad_west_utmi_dppulldown.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 616000 ) FW ;
    - IO_BOND_u_pad_west_utmi_hostdisconnect.u_cell bondpad_70x70 + FIXED ( 70000 430000 ) FW ;
    - IO_BOND_u_pad_west_utmi_linestate_0.u_cell bondpad_70x70 + FIXED ( 70000 1635000 ) FW ;
    - IO_BOND_u_pad_west_utmi_linestate_1.u_cell bondpad_70x70 + FIXED ( 70000 1543000 ) FW ;
    - IO_BOND_u_pad_west_utmi_opmode_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 1450000 ) FW ;
    - IO_BOND_u_pad_west_utmi_opmode_1.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 1357000 ) FW ;
    - IO_BOND_u_pad_west_utmi_reset.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 708000 ) FW ;
    - IO_BOND_u_pad_west_utmi_rxactive.u_cell bondpad_70x70 + FIXED ( 70000 1914000 ) FW ;
    - IO_BOND_u_pad_west_utmi_rxerror.u_cell bondpad_70x70 + FIXED ( 70000 1821000 ) FW ;
    - IO_BOND_u_pad_west_utmi_rxvalid.u_cell bondpad_70x70 + FIXED ( 70000 2006000 ) FW ;
    - IO_BOND_u_pad_west_utmi_suspendm.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 894000 ) FW ;
    - IO_BOND_u_pad_west_utmi_termselect.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 987000 ) FW ;
    - IO_BOND_u_pad_west_utmi_txready.u_cell bondpad_70x70 + FIXED ( 70000 2099000 ) FW ;
    - IO_BOND_u_pad_west_utmi_txvalid.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 2192000 ) FW ;
    - IO_BOND_u_pad_west_utmi_xcvrselect_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 1172000 ) FW ;
    - IO_BOND_u_pad_west_utmi_xcvrselect_1.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 1079000 ) FW ;
    - IO_BOND_u_pad_west_vdd_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 338000 ) FW ;
    - IO_BOND_u_pad_west_vss_0.gen_cell.u_cell bondpad_70x70 + FIXED ( 70000 801000 ) FW ;
    - u_pad_east_iovdd_0.gen_cell.u_cell sg13g2_IOPadIOVdd + FIXED ( 2372000 2208000 ) W ;
    - u_pad_east_iovss_0.gen_cell.u_cell sg13g2_IOPadIOVss + FIXED ( 2372000 2290000 ) W ;
    - u_pad_east_link_lock.u_cell sg13g2_IOPadIn + FIXED ( 2372000 322000 ) W ;
    - u_pad_east_link_rx_clk.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1552000 ) W ;
    - u_pad_east_link_rx_ctl.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1962000 ) W ;
    - u_pad_east_link_rx_data_0.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1224000 ) W ;
    - u_pad_east_link_rx_data_1.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1388000 ) W ;
    - u_pad_east_link_rx_data_2.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1306000 ) W ;
    - u_pad_east_link_rx_data_3.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1470000 ) W ;
    - u_pad_east_link_rx_data_4.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1634000 ) W ;
    - u_pad_east_link_rx_data_5.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1716000 ) W ;
    - u_pad_east_link_rx_data_6.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1798000 ) W ;
    - u_pad_east_link_rx_data_7.u_cell sg13g2_IOPadIn + FIXED ( 2372000 1880000 ) W ;
    - u_pad_east_link_tx_clk.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 814000 ) W ;
    - u_pad_east_link_tx_ctl.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 404000 ) W ;
    - u_pad_east_link_tx_data_0.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 1142000 ) W ;
    - u_pad_east_link_tx_data_1.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 1060000 ) W ;
    - u_pad_east_link_tx_data_2.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 978000 ) W ;
    - u_pad_east_link_tx_data_3.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 896000 ) W ;
    - u_pad_east_link_tx_data_4.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 732000 ) W ;
    - u_pad_east_link_tx_data_5.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 650000 ) W ;
    - u_pad_east_link_tx_data_6.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 568000 ) W ;
    - u_pad_east_link_tx_data_7.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 2372000 486000 ) W ;
    - u_pad_east_vdd_0.gen_cell.u_cell sg13g2_IOPadVdd + FIXED ( 2372000 2044000 ) W ;
    - u_pad_east_vss_0.gen_cell.u_cell sg13g2_IOPadVss + FIXED ( 2372000 2126000 ) W ;
    - u_pad_north_iovdd_0.gen_cell.u_cell sg13g2_IOPadIOVdd + FIXED ( 2178000 2372000 ) FS ;
    - u_pad_north_iovss_0.gen_cell.u_cell sg13g2_IOPadIOVss + FIXED ( 2275000 2372000 ) FS ;
    - u_pad_north_utmi_data_0.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 337000 2372000 ) FS ;
    - u_pad_north_utmi_data_1.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 434000 2372000 ) FS ;
    - u_pad_north_utmi_data_10.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1306000 2372000 ) FS ;
    - u_pad_north_utmi_data_11.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1403000 2372000 ) FS ;
    - u_pad_north_utmi_data_12.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1500000 2372000 ) FS ;
    - u_pad_north_utmi_data_13.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1597000 2372000 ) FS ;
    - u_pad_north_utmi_data_14.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1694000 2372000 ) FS ;
    - u_pad_north_utmi_data_15.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1791000 2372000 ) FS ;
    - u_pad_north_utmi_data_2.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 531000 2372000 ) FS ;
    - u_pad_north_utmi_data_3.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 628000 2372000 ) FS ;
    - u_pad_north_utmi_data_4.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 725000 2372000 ) FS ;
    - u_pad_north_utmi_data_5.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 821000 2372000 ) FS ;
    - u_pad_north_utmi_data_6.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 918000 2372000 ) FS ;
    - u_pad_north_utmi_data_7.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1015000 2372000 ) FS ;
    - u_pad_north_utmi_data_8.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1112000 2372000 ) FS ;
    - u_pad_north_utmi_data_9.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1209000 2372000 ) FS ;
    - u_pad_north_utmi_validh.gen_cell.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1887000 2372000 ) FS ;
    - u_pad_north_vdd_0.gen_cell.u_cell sg13g2_IOPadVdd + FIXED ( 1984000 2372000 ) FS ;
    - u_pad_north_vss_0.gen_cell.u_cell sg13g2_IOPadVss + FIXED ( 2081000 2372000 ) FS ;
    - u_pad_south_core_clk.u_cell sg13g2_IOPadIn + FIXED ( 1243000 140000 ) N ;
    - u_pad_south_iovdd_0.gen_cell.u_cell sg13g2_IOPadIOVdd + FIXED ( 1118000 140000 ) N ;
    - u_pad_south_iovss_0.gen_cell.u_cell sg13g2_IOPadIOVss + FIXED ( 1369000 140000 ) N ;
    - u_pad_south_irq_n.gen_cell.u_cell sg13g2_IOPadOut4mA + FIXED ( 2247000 140000 ) N ;
    - u_pad_south_role_strap.u_cell sg13g2_IOPadIn + FIXED ( 491000 140000 ) N ;
    - u_pad_south_rst_n.u_cell sg13g2_IOPadIn + FIXED ( 365000 140000 ) N ;
    - u_pad_south_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 867000 140000 ) N ;
    - u_pad_south_spi_cs_n.u_cell sg13g2_IOPadIn + FIXED ( 1745000 140000 ) N ;
    - u_pad_south_spi_miso.gen_cell.u_cell sg13g2_IOPadOut4mA + FIXED ( 2121000 140000 ) N ;
    - u_pad_south_spi_mosi.u_cell sg13g2_IOPadIn + FIXED ( 1996000 140000 ) N ;
    - u_pad_south_spi_sclk.u_cell sg13g2_IOPadIn + FIXED ( 1620000 140000 ) N ;
    - u_pad_south_test_mode.u_cell sg13g2_IOPadIn + FIXED ( 742000 140000 ) N ;
    - u_pad_south_vdd_0.gen_cell.u_cell sg13g2_IOPadVdd + FIXED ( 616000 140000 ) N ;
    - u_pad_south_vdd_1.gen_cell.u_cell sg13g2_IOPadVdd + FIXED ( 1494000 140000 ) N ;
    - u_pad_south_vss_0.gen_cell.u_cell sg13g2_IOPadVss + FIXED ( 992000 140000 ) N ;
    - u_pad_south_vss_1.gen_cell.u_cell sg13g2_IOPadVss + FIXED ( 1870000 140000 ) N ;
    - u_pad_west_iovdd_0.gen_cell.u_cell sg13g2_IOPadIOVdd + FIXED ( 140000 1260000 ) FW ;
    - u_pad_west_iovss_0.gen_cell.u_cell sg13g2_IOPadIOVss + FIXED ( 140000 1723000 ) FW ;
    - u_pad_west_utmi_clk.u_cell sg13g2_IOPadIn + FIXED ( 140000 2279000 ) FW ;
    - u_pad_west_utmi_dmpulldown.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 518000 ) FW ;
    - u_pad_west_utmi_dppulldown.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 611000 ) FW ;
    - u_pad_west_utmi_hostdisconnect.u_cell sg13g2_IOPadIn + FIXED ( 140000 425000 ) FW ;
    - u_pad_west_utmi_linestate_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 1630000 ) FW ;
    - u_pad_west_utmi_linestate_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 1538000 ) FW ;
    - u_pad_west_utmi_opmode_0.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1445000 ) FW ;
    - u_pad_west_utmi_opmode_1.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1352000 ) FW ;
    - u_pad_west_utmi_reset.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 703000 ) FW ;
    - u_pad_west_utmi_rxactive.u_cell sg13g2_IOPadIn + FIXED ( 140000 1909000 ) FW ;
    - u_pad_west_utmi_rxerror.u_cell sg13g2_IOPadIn + FIXED ( 140000 1816000 ) FW ;
    - u_pad_west_utmi_rxvalid.u_cell sg13g2_IOPadIn + FIXED ( 140000 2001000 ) FW ;
    - u_pad_west_utmi_suspendm.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 889000 ) FW ;
    - u_pad_west_utmi_termselect.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 982000 ) FW ;
    - u_pad_west_utmi_txready.u_cell sg13g2_IOPadIn + FIXED ( 140000 2094000 ) FW ;
    - u_pad_west_utmi_txvalid.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 2187000 ) FW ;
    - u_pad_west_utmi_xcvrselect_0.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1167000 ) FW ;
    - u_pad_west_utmi_xcvrselect_1.gen_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1074000 ) FW ;
    - u_pad_west_vdd_0.gen_cell.u_cell sg13g2_IOPadVdd + FIXED ( 140000 333000 ) FW ;
    - u_pad_west_vss_0.gen_cell.u_cell sg13g2_IOPadVss + FIXED ( 140000 796000 ) FW ;
END COMPONENTS
PINS 70 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - core_clk + NET core_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - irq_n + NET irq_n + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_lock + NET link_lock + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_clk + NET link_rx_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_ctl + NET link_rx_ctl + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[0] + NET link_rx_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[1] + NET link_rx_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[2] + NET link_rx_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[3] + NET link_rx_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[4] + NET link_rx_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[5] + NET link_rx_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[6] + NET link_rx_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_rx_data[7] + NET link_rx_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - link_tx_clk + NET link_tx_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_ctl + NET link_tx_ctl + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[0] + NET link_tx_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[1] + NET link_tx_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[2] + NET link_tx_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[3] + NET link_tx_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[4] + NET link_tx_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[5] + NET link_tx_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[6] + NET link_tx_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - link_tx_data[7] + NET link_tx_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - role_strap + NET role_strap + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - spi_cs_n + NET spi_cs_n + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - spi_miso + NET spi_miso + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - spi_mosi + NET spi_mosi + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - spi_sclk + NET spi_sclk + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_clk + NET utmi_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_data[0] + NET utmi_data[0] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[10] + NET utmi_data[10] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[11] + NET utmi_data[11] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[12] + NET utmi_data[12] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[13] + NET utmi_data[13] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[14] + NET utmi_data[14] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[15] + NET utmi_data[15] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[1] + NET utmi_data[1] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[2] + NET utmi_data[2] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[3] + NET utmi_data[3] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[4] + NET utmi_data[4] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[5] + NET utmi_data[5] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[6] + NET utmi_data[6] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[7] + NET utmi_data[7] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[8] + NET utmi_data[8] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_data[9] + NET utmi_data[9] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_dmpulldown + NET utmi_dmpulldown + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_dppulldown + NET utmi_dppulldown + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_hostdisconnect + NET utmi_hostdisconnect + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_linestate[0] + NET utmi_linestate[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_linestate[1] + NET utmi_linestate[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_opmode[0] + NET utmi_opmode[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_opmode[1] + NET utmi_opmode[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_reset + NET utmi_reset + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_rxactive + NET utmi_rxactive + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_rxerror + NET utmi_rxerror + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_rxvalid + NET utmi_rxvalid + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_suspendm + NET utmi_suspendm + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_termselect + NET utmi_termselect + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_txready + NET utmi_txready + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - utmi_txvalid + NET utmi_txvalid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_validh + NET utmi_validh + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - utmi_xcvrselect[0] + NET utmi_xcvrselect[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - utmi_xcvrselect[1] + NET utmi_xcvrselect[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 70 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_east_iovdd_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_iovdd_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_iovdd_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_iovdd_0.gen_cell.u_cell pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_east_iovss_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_iovss_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_iovss_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_iovss_0.gen_cell.u_cell pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_east_vdd_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_vdd_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_vdd_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_vdd_1.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_vdd_0.gen_cell.u_cell pad ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_east_vss_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_vss_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_vss_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_vss_1.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_vss_0.gen_cell.u_cell pad ) ( * VSS ) ( * VSS! ) + USE GROUND ;
    - core_clk ( PIN core_clk ) ( u_pad_south_core_clk.u_cell pad ) ( IO_BOND_u_pad_south_core_clk.u_cell pad ) + USE CLOCK ;
    - irq_n ( PIN irq_n ) ( u_pad_south_irq_n.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_irq_n.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_lock ( PIN link_lock ) ( u_pad_east_link_lock.u_cell pad ) ( IO_BOND_u_pad_east_link_lock.u_cell pad ) + USE SIGNAL ;
    - link_rx_clk ( PIN link_rx_clk ) ( u_pad_east_link_rx_clk.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_clk.u_cell pad ) + USE CLOCK ;
    - link_rx_ctl ( PIN link_rx_ctl ) ( u_pad_east_link_rx_ctl.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_ctl.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[0] ( PIN link_rx_data[0] ) ( u_pad_east_link_rx_data_0.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_0.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[1] ( PIN link_rx_data[1] ) ( u_pad_east_link_rx_data_1.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_1.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[2] ( PIN link_rx_data[2] ) ( u_pad_east_link_rx_data_2.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_2.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[3] ( PIN link_rx_data[3] ) ( u_pad_east_link_rx_data_3.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_3.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[4] ( PIN link_rx_data[4] ) ( u_pad_east_link_rx_data_4.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_4.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[5] ( PIN link_rx_data[5] ) ( u_pad_east_link_rx_data_5.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_5.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[6] ( PIN link_rx_data[6] ) ( u_pad_east_link_rx_data_6.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_6.u_cell pad ) + USE SIGNAL ;
    - link_rx_data[7] ( PIN link_rx_data[7] ) ( u_pad_east_link_rx_data_7.u_cell pad ) ( IO_BOND_u_pad_east_link_rx_data_7.u_cell pad ) + USE SIGNAL ;
    - link_tx_clk ( PIN link_tx_clk ) ( u_pad_east_link_tx_clk.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_clk.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_ctl ( PIN link_tx_ctl ) ( u_pad_east_link_tx_ctl.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_ctl.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[0] ( PIN link_tx_data[0] ) ( u_pad_east_link_tx_data_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_0.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[1] ( PIN link_tx_data[1] ) ( u_pad_east_link_tx_data_1.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_1.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[2] ( PIN link_tx_data[2] ) ( u_pad_east_link_tx_data_2.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_2.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[3] ( PIN link_tx_data[3] ) ( u_pad_east_link_tx_data_3.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_3.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[4] ( PIN link_tx_data[4] ) ( u_pad_east_link_tx_data_4.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_4.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[5] ( PIN link_tx_data[5] ) ( u_pad_east_link_tx_data_5.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_5.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[6] ( PIN link_tx_data[6] ) ( u_pad_east_link_tx_data_6.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_6.gen_cell.u_cell pad ) + USE SIGNAL ;
    - link_tx_data[7] ( PIN link_tx_data[7] ) ( u_pad_east_link_tx_data_7.gen_cell.u_cell pad ) ( IO_BOND_u_pad_east_link_tx_data_7.gen_cell.u_cell pad ) + USE SIGNAL ;
    - role_strap ( PIN role_strap ) ( u_pad_south_role_strap.u_cell pad ) ( IO_BOND_u_pad_south_role_strap.u_cell pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_south_rst_n.u_cell pad ) ( IO_BOND_u_pad_south_rst_n.u_cell pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_south_scan_en.u_cell pad ) ( IO_BOND_u_pad_south_scan_en.u_cell pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_south_spi_cs_n.u_cell pad ) ( IO_BOND_u_pad_south_spi_cs_n.u_cell pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_south_spi_miso.gen_cell.u_cell pad ) ( IO_BOND_u_pad_south_spi_miso.gen_cell.u_cell pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_south_spi_mosi.u_cell pad ) ( IO_BOND_u_pad_south_spi_mosi.u_cell pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_south_spi_sclk.u_cell pad ) ( IO_BOND_u_pad_south_spi_sclk.u_cell pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_south_test_mode.u_cell pad ) ( IO_BOND_u_pad_south_test_mode.u_cell pad ) + USE SIGNAL ;
    - utmi_clk ( PIN utmi_clk ) ( u_pad_west_utmi_clk.u_cell pad ) ( IO_BOND_u_pad_west_utmi_clk.u_cell pad ) + USE CLOCK ;
    - utmi_data[0] ( PIN utmi_data[0] ) ( u_pad_north_utmi_data_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_0.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[10] ( PIN utmi_data[10] ) ( u_pad_north_utmi_data_10.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_10.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[11] ( PIN utmi_data[11] ) ( u_pad_north_utmi_data_11.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_11.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[12] ( PIN utmi_data[12] ) ( u_pad_north_utmi_data_12.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_12.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[13] ( PIN utmi_data[13] ) ( u_pad_north_utmi_data_13.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_13.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[14] ( PIN utmi_data[14] ) ( u_pad_north_utmi_data_14.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_14.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[15] ( PIN utmi_data[15] ) ( u_pad_north_utmi_data_15.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_15.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[1] ( PIN utmi_data[1] ) ( u_pad_north_utmi_data_1.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_1.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[2] ( PIN utmi_data[2] ) ( u_pad_north_utmi_data_2.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_2.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[3] ( PIN utmi_data[3] ) ( u_pad_north_utmi_data_3.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_3.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[4] ( PIN utmi_data[4] ) ( u_pad_north_utmi_data_4.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_4.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[5] ( PIN utmi_data[5] ) ( u_pad_north_utmi_data_5.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_5.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[6] ( PIN utmi_data[6] ) ( u_pad_north_utmi_data_6.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_6.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[7] ( PIN utmi_data[7] ) ( u_pad_north_utmi_data_7.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_7.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[8] ( PIN utmi_data[8] ) ( u_pad_north_utmi_data_8.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_8.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_data[9] ( PIN utmi_data[9] ) ( u_pad_north_utmi_data_9.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_data_9.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_dmpulldown ( PIN utmi_dmpulldown ) ( u_pad_west_utmi_dmpulldown.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_dmpulldown.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_dppulldown ( PIN utmi_dppulldown ) ( u_pad_west_utmi_dppulldown.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_dppulldown.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_hostdisconnect ( PIN utmi_hostdisconnect ) ( u_pad_west_utmi_hostdisconnect.u_cell pad ) ( IO_BOND_u_pad_west_utmi_hostdisconnect.u_cell pad ) + USE SIGNAL ;
    - utmi_linestate[0] ( PIN utmi_linestate[0] ) ( u_pad_west_utmi_linestate_0.u_cell pad ) ( IO_BOND_u_pad_west_utmi_linestate_0.u_cell pad ) + USE SIGNAL ;
    - utmi_linestate[1] ( PIN utmi_linestate[1] ) ( u_pad_west_utmi_linestate_1.u_cell pad ) ( IO_BOND_u_pad_west_utmi_linestate_1.u_cell pad ) + USE SIGNAL ;
    - utmi_opmode[0] ( PIN utmi_opmode[0] ) ( u_pad_west_utmi_opmode_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_opmode_0.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_opmode[1] ( PIN utmi_opmode[1] ) ( u_pad_west_utmi_opmode_1.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_opmode_1.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_reset ( PIN utmi_reset ) ( u_pad_west_utmi_reset.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_reset.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_rxactive ( PIN utmi_rxactive ) ( u_pad_west_utmi_rxactive.u_cell pad ) ( IO_BOND_u_pad_west_utmi_rxactive.u_cell pad ) + USE SIGNAL ;
    - utmi_rxerror ( PIN utmi_rxerror ) ( u_pad_west_utmi_rxerror.u_cell pad ) ( IO_BOND_u_pad_west_utmi_rxerror.u_cell pad ) + USE SIGNAL ;
    - utmi_rxvalid ( PIN utmi_rxvalid ) ( u_pad_west_utmi_rxvalid.u_cell pad ) ( IO_BOND_u_pad_west_utmi_rxvalid.u_cell pad ) + USE SIGNAL ;
    - utmi_suspendm ( PIN utmi_suspendm ) ( u_pad_west_utmi_suspendm.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_suspendm.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_termselect ( PIN utmi_termselect ) ( u_pad_west_utmi_termselect.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_termselect.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_txready ( PIN utmi_txready ) ( u_pad_west_utmi_txready.u_cell pad ) ( IO_BOND_u_pad_west_utmi_txready.u_cell pad ) + USE SIGNAL ;
    - utmi_txvalid ( PIN utmi_txvalid ) ( u_pad_west_utmi_txvalid.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_txvalid.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_validh ( PIN utmi_validh ) ( u_pad_north_utmi_validh.gen_cell.u_cell pad ) ( IO_BOND_u_pad_north_utmi_validh.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_xcvrselect[0] ( PIN utmi_xcvrselect[0] ) ( u_pad_west_utmi_xcvrselect_0.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_xcvrselect_0.gen_cell.u_cell pad ) + USE SIGNAL ;
    - utmi_xcvrselect[1] ( PIN utmi_xcvrselect[1] ) ( u_pad_west_utmi_xcvrselect_1.gen_cell.u_cell pad ) ( IO_BOND_u_pad_west_utmi_xcvrselect_1.gen_cell.u_cell pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
