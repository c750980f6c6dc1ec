# Nets of release 1.1 that the change reads: _6_, _7_, _8_ and _9_ are the QN outputs of
# viewport_count[0] to [3], so the count inverted; _842_ and _852_ are count bits 0 and 2; _596_,
# _595_, _594_ and _603_ are the old index bits 36 to 39 (index and not error). Each old bit keeps its
# driver as a load on the new select.

# INPUT UNIT 0
cell u_input0.count_low_set     NAND2x1_ASAP7_75t_L    spare=spare_48_nand2_0    A=u_input0._7_ B=u_input0._6_ Y=u_input0.count_low_set
cell u_input0.count_low_clear   NOR2x1_ASAP7_75t_L     spare=spare_48_nor2_0     A=u_input0._852_ B=u_input0.count_low_set Y=u_input0.count_low_clear
cell u_input0.count_nonzero     NAND2x1_ASAP7_75t_L    spare=spare_48_nand2_1    A=u_input0.count_low_clear B=u_input0._9_ Y=u_input0.count_nonzero
cell u_input0.viewport_clamp    AND2x2_ASAP7_75t_L     spare=spare_48_and2_0     A=u_input0.viewport_error B=u_input0.count_nonzero Y=u_input0.viewport_clamp
cell u_input0.last_viewport_1   XOR2x1_ASAP7_75t_L     spare=spare_49_xor2_0     A=u_input0._7_ B=u_input0._842_ Y=u_input0.last_viewport_1
cell u_input0.last_viewport_2   XOR2x1_ASAP7_75t_L     spare=spare_48_xor2_0     A=u_input0._8_ B=u_input0.count_low_set Y=u_input0.last_viewport_2
cell u_input0.last_viewport_3   XNOR2x1_ASAP7_75t_L    spare=spare_48_xnor2_0    A=u_input0._9_ B=u_input0.count_low_clear Y=u_input0.last_viewport_3
cell u_input0.viewport_36       AO22x1_ASAP7_75t_L     spare=spare_48_ao22_0     A1=u_input0.viewport_clamp A2=u_input0._6_ B1=u_input0._596_ B2=u_input0._596_ Y=u_input0.viewport_36
cell u_input0.viewport_37       AO22x1_ASAP7_75t_L     spare=spare_49_ao22_0     A1=u_input0.viewport_clamp A2=u_input0.last_viewport_1 B1=u_input0._595_ B2=u_input0._595_ Y=u_input0.viewport_37
cell u_input0.viewport_38_n     AOI21x1_ASAP7_75t_L    spare=spare_48_aoi21_0    A1=u_input0.viewport_clamp A2=u_input0.last_viewport_2 B=u_input0._594_ Y=u_input0.viewport_38_n
cell u_input0.viewport_38       INVx2_ASAP7_75t_L      spare=spare_48_inv_0      A=u_input0.viewport_38_n Y=u_input0.viewport_38
cell u_input0.viewport_39_n     AOI22x1_ASAP7_75t_L    spare=spare_48_aoi22_0    A1=u_input0.viewport_clamp A2=u_input0.last_viewport_3 B1=u_input0._603_ B2=u_input0._603_ Y=u_input0.viewport_39_n
cell u_input0.viewport_39       INVx2_ASAP7_75t_L      spare=spare_48_inv_1      A=u_input0.viewport_39_n Y=u_input0.viewport_39
sink u_input0.header_record[36]_reg/D u_input0.viewport_36
sink u_input0.header_record[37]_reg/D u_input0.viewport_37
sink u_input0.header_record[38]_reg/D u_input0.viewport_38
sink u_input0.header_record[39]_reg/D u_input0.viewport_39

# INPUT UNIT 1
cell u_input1.count_low_set     NAND2x1_ASAP7_75t_L    spare=spare_24_nand2_0    A=u_input1._7_ B=u_input1._6_ Y=u_input1.count_low_set
cell u_input1.count_low_clear   NOR2x1_ASAP7_75t_L     spare=spare_24_nor2_0     A=u_input1._852_ B=u_input1.count_low_set Y=u_input1.count_low_clear
cell u_input1.count_nonzero     NAND2x1_ASAP7_75t_L    spare=spare_24_nand2_1    A=u_input1.count_low_clear B=u_input1._9_ Y=u_input1.count_nonzero
cell u_input1.viewport_clamp    AND2x2_ASAP7_75t_L     spare=spare_24_and2_0     A=u_input1.viewport_error B=u_input1.count_nonzero Y=u_input1.viewport_clamp
cell u_input1.last_viewport_1   XNOR2x1_ASAP7_75t_L    spare=spare_49_xnor2_0    A=u_input1._7_ B=u_input1._6_ Y=u_input1.last_viewport_1
cell u_input1.last_viewport_2   XOR2x1_ASAP7_75t_L     spare=spare_24_xor2_0     A=u_input1._8_ B=u_input1.count_low_set Y=u_input1.last_viewport_2
cell u_input1.last_viewport_3   XNOR2x1_ASAP7_75t_L    spare=spare_24_xnor2_0    A=u_input1._9_ B=u_input1.count_low_clear Y=u_input1.last_viewport_3
cell u_input1.viewport_36       AO22x1_ASAP7_75t_L     spare=spare_24_ao22_0     A1=u_input1.viewport_clamp A2=u_input1._6_ B1=u_input1._596_ B2=u_input1._596_ Y=u_input1.viewport_36
cell u_input1.viewport_37_n     AOI21x1_ASAP7_75t_L    spare=spare_49_aoi21_0    A1=u_input1.viewport_clamp A2=u_input1.last_viewport_1 B=u_input1._595_ Y=u_input1.viewport_37_n
cell u_input1.viewport_37       INVx2_ASAP7_75t_L      spare=spare_49_inv_0      A=u_input1.viewport_37_n Y=u_input1.viewport_37
cell u_input1.viewport_38_n     AOI21x1_ASAP7_75t_L    spare=spare_24_aoi21_0    A1=u_input1.viewport_clamp A2=u_input1.last_viewport_2 B=u_input1._594_ Y=u_input1.viewport_38_n
cell u_input1.viewport_38       INVx2_ASAP7_75t_L      spare=spare_24_inv_0      A=u_input1.viewport_38_n Y=u_input1.viewport_38
cell u_input1.viewport_39_n     AOI22x1_ASAP7_75t_L    spare=spare_24_aoi22_0    A1=u_input1.viewport_clamp A2=u_input1.last_viewport_3 B1=u_input1._603_ B2=u_input1._603_ Y=u_input1.viewport_39_n
cell u_input1.viewport_39       INVx2_ASAP7_75t_L      spare=spare_24_inv_1      A=u_input1.viewport_39_n Y=u_input1.viewport_39
sink u_input1.header_record[36]_reg/D u_input1.viewport_36
sink u_input1.header_record[37]_reg/D u_input1.viewport_37
sink u_input1.header_record[38]_reg/D u_input1.viewport_38
sink u_input1.header_record[39]_reg/D u_input1.viewport_39

# INPUT UNIT 2
cell u_input2.count_low_set     NAND2x1_ASAP7_75t_L    spare=spare_16_nand2_0    A=u_input2._7_ B=u_input2._6_ Y=u_input2.count_low_set
cell u_input2.count_low_clear   NOR2x1_ASAP7_75t_L     spare=spare_16_nor2_0     A=u_input2._852_ B=u_input2.count_low_set Y=u_input2.count_low_clear
cell u_input2.count_nonzero     NAND2x1_ASAP7_75t_L    spare=spare_16_nand2_1    A=u_input2.count_low_clear B=u_input2._9_ Y=u_input2.count_nonzero
cell u_input2.viewport_clamp    AND2x2_ASAP7_75t_L     spare=spare_16_and2_0     A=u_input2.viewport_error B=u_input2.count_nonzero Y=u_input2.viewport_clamp
cell u_input2.last_viewport_1   XNOR2x1_ASAP7_75t_L    spare=spare_50_xnor2_0    A=u_input2._7_ B=u_input2._6_ Y=u_input2.last_viewport_1
cell u_input2.last_viewport_2   XOR2x1_ASAP7_75t_L     spare=spare_16_xor2_0     A=u_input2._8_ B=u_input2.count_low_set Y=u_input2.last_viewport_2
cell u_input2.last_viewport_3   XNOR2x1_ASAP7_75t_L    spare=spare_16_xnor2_0    A=u_input2._9_ B=u_input2.count_low_clear Y=u_input2.last_viewport_3
cell u_input2.viewport_36       AO22x1_ASAP7_75t_L     spare=spare_16_ao22_0     A1=u_input2.viewport_clamp A2=u_input2._6_ B1=u_input2._596_ B2=u_input2._596_ Y=u_input2.viewport_36
cell u_input2.viewport_37       AO22x1_ASAP7_75t_L     spare=spare_50_ao22_0     A1=u_input2.viewport_clamp A2=u_input2.last_viewport_1 B1=u_input2._595_ B2=u_input2._595_ Y=u_input2.viewport_37
cell u_input2.viewport_38_n     AOI21x1_ASAP7_75t_L    spare=spare_16_aoi21_0    A1=u_input2.viewport_clamp A2=u_input2.last_viewport_2 B=u_input2._594_ Y=u_input2.viewport_38_n
cell u_input2.viewport_38       INVx2_ASAP7_75t_L      spare=spare_16_inv_0      A=u_input2.viewport_38_n Y=u_input2.viewport_38
cell u_input2.viewport_39_n     AOI22x1_ASAP7_75t_L    spare=spare_16_aoi22_0    A1=u_input2.viewport_clamp A2=u_input2.last_viewport_3 B1=u_input2._603_ B2=u_input2._603_ Y=u_input2.viewport_39_n
cell u_input2.viewport_39       INVx2_ASAP7_75t_L      spare=spare_16_inv_1      A=u_input2.viewport_39_n Y=u_input2.viewport_39
sink u_input2.header_record[36]_reg/D u_input2.viewport_36
sink u_input2.header_record[37]_reg/D u_input2.viewport_37
sink u_input2.header_record[38]_reg/D u_input2.viewport_38
sink u_input2.header_record[39]_reg/D u_input2.viewport_39

# INPUT UNIT 3
cell u_input3.count_low_set     NAND2x1_ASAP7_75t_L    spare=spare_51_nand2_0    A=u_input3._7_ B=u_input3._6_ Y=u_input3.count_low_set
cell u_input3.count_low_clear   NOR2x1_ASAP7_75t_L     spare=spare_51_nor2_0     A=u_input3._852_ B=u_input3.count_low_set Y=u_input3.count_low_clear
cell u_input3.count_nonzero     NAND2x1_ASAP7_75t_L    spare=spare_51_nand2_1    A=u_input3.count_low_clear B=u_input3._9_ Y=u_input3.count_nonzero
cell u_input3.viewport_clamp    AND2x2_ASAP7_75t_L     spare=spare_51_and2_0     A=u_input3.viewport_error B=u_input3.count_nonzero Y=u_input3.viewport_clamp
cell u_input3.last_viewport_1   XNOR2x1_ASAP7_75t_L    spare=spare_08_xnor2_0    A=u_input3._7_ B=u_input3._6_ Y=u_input3.last_viewport_1
cell u_input3.last_viewport_2   XOR2x1_ASAP7_75t_L     spare=spare_51_xor2_0     A=u_input3._8_ B=u_input3.count_low_set Y=u_input3.last_viewport_2
cell u_input3.last_viewport_3   XNOR2x1_ASAP7_75t_L    spare=spare_51_xnor2_0    A=u_input3._9_ B=u_input3.count_low_clear Y=u_input3.last_viewport_3
cell u_input3.viewport_36       AO22x1_ASAP7_75t_L     spare=spare_51_ao22_0     A1=u_input3.viewport_clamp A2=u_input3._6_ B1=u_input3._596_ B2=u_input3._596_ Y=u_input3.viewport_36
cell u_input3.viewport_37       AO22x1_ASAP7_75t_L     spare=spare_08_ao22_0     A1=u_input3.viewport_clamp A2=u_input3.last_viewport_1 B1=u_input3._595_ B2=u_input3._595_ Y=u_input3.viewport_37
cell u_input3.viewport_38_n     AOI21x1_ASAP7_75t_L    spare=spare_51_aoi21_0    A1=u_input3.viewport_clamp A2=u_input3.last_viewport_2 B=u_input3._594_ Y=u_input3.viewport_38_n
cell u_input3.viewport_38       INVx2_ASAP7_75t_L      spare=spare_51_inv_0      A=u_input3.viewport_38_n Y=u_input3.viewport_38
cell u_input3.viewport_39_n     AOI22x1_ASAP7_75t_L    spare=spare_51_aoi22_0    A1=u_input3.viewport_clamp A2=u_input3.last_viewport_3 B1=u_input3._603_ B2=u_input3._603_ Y=u_input3.viewport_39_n
cell u_input3.viewport_39       INVx2_ASAP7_75t_L      spare=spare_51_inv_1      A=u_input3.viewport_39_n Y=u_input3.viewport_39
sink u_input3.header_record[36]_reg/D u_input3.viewport_36
sink u_input3.header_record[37]_reg/D u_input3.viewport_37
sink u_input3.header_record[38]_reg/D u_input3.viewport_38
sink u_input3.header_record[39]_reg/D u_input3.viewport_39
