# Spares that ECO 2 takes on release 1.3's base, with every signal pin's net in the final layout.
# eco.tcl derives the same lines from the layout by query and stops when they differ.
instance,kind,group,function,connections
spare_g12_sdfh_0,sdfh,g12,fill_overrun register,CLK=clknet_leaf_227_clk D=eco2_overrun_d QN=scan_chain_3_191 SE=net3231 SI=_03426_
spare_g12_nand2_0,nand2,g12,F1 and F2 both valid; inverted,A=_11063_ B=_09574_ Y=eco2_f1_f2_n
spare_g12_and2,and2,g12,fill_overrun hold term; low while set or set again,A=eco2_f1_f2_n B=scan_chain_3_191 Y=eco2_overrun_hold_n
spare_g12_nor2_0,nor2,g12,fill_overrun reset at the last gate,A=eco2_overrun_hold_n B=net2787 Y=eco2_overrun_d
spare_g12_inv_0,inv,g12,fill_overrun in true polarity,A=scan_chain_3_191 Y=eco2_overrun
spare_g12_or2,or2,g12,port filters' enable; low while fill_overrun is set,A=_08041_ B=eco2_overrun Y=eco2_filter_en_ports_n
spare_g12_nor2_1,nor2,g12,fill_overrun and index bit 32 set,A=_02751_ B=scan_chain_3_191 Y=eco2_status_overrun
spare_g12_and4,and4,g12,index bits 33 to 37 clear,A=_02752_ B=_02755_ C=_02756_ D=_12355_ Y=eco2_index_high_zero
spare_g07_nor2_0,nor2,g07,read strobe,A=net507 B=_12343_ Y=eco2_read
spare_g07_and4,and4,g07,STATUS read while fill_overrun is set,A=eco2_read B=eco2_status_overrun C=eco2_index_high_zero D=eco2_index_high_zero Y=eco2_status_term
spare_g07_ao21,ao21,g07,cfg_data bit 16 next state; the reset and the old value enter here,A1=eco2_status_term A2=net2766 B=_15832_ Y=eco2_cfg_data16_d
