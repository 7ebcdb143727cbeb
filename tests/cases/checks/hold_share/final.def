VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upwind_xct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 210000 ) ;
COMPONENTS 650 ;
- u_logic_r0 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_logic_r1 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u_logic_r2 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- u_logic_r3 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- u_logic_r4 NAND2xp5_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- u_logic_r5 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- u_logic_r6 NAND2xp5_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
- u_logic_r7 NAND2xp5_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
- u_logic_r8 NAND2xp5_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
- u_logic_r9 NAND2xp5_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
- u_logic_r10 NAND2xp5_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
- u_logic_r11 NAND2xp5_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
- u_logic_r12 NAND2xp5_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
- u_logic_r13 NAND2xp5_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
- u_logic_r14 NAND2xp5_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
- u_logic_r15 NAND2xp5_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
- u_logic_r16 NAND2xp5_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
- u_logic_r17 NAND2xp5_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
- u_logic_r18 NAND2xp5_ASAP7_75t_R + PLACED ( 18000 0 ) N ;
- u_logic_r19 NAND2xp5_ASAP7_75t_R + PLACED ( 19000 0 ) N ;
- u_logic_r20 NAND2xp5_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
- u_logic_r21 NAND2xp5_ASAP7_75t_R + PLACED ( 21000 0 ) N ;
- u_logic_r22 NAND2xp5_ASAP7_75t_R + PLACED ( 22000 0 ) N ;
- u_logic_r23 NAND2xp5_ASAP7_75t_R + PLACED ( 23000 0 ) N ;
- u_logic_r24 NAND2xp5_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
- u_logic_r25 NAND2xp5_ASAP7_75t_R + PLACED ( 25000 0 ) N ;
- u_logic_r26 NAND2xp5_ASAP7_75t_R + PLACED ( 26000 0 ) N ;
- u_logic_r27 NAND2xp5_ASAP7_75t_R + PLACED ( 27000 0 ) N ;
- u_logic_r28 NAND2xp5_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
- u_logic_r29 NAND2xp5_ASAP7_75t_R + PLACED ( 29000 0 ) N ;
- u_logic_r30 NAND2xp5_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
- u_logic_r31 NAND2xp5_ASAP7_75t_R + PLACED ( 31000 0 ) N ;
- u_logic_r32 NAND2xp5_ASAP7_75t_R + PLACED ( 32000 0 ) N ;
- u_logic_r33 NAND2xp5_ASAP7_75t_R + PLACED ( 33000 0 ) N ;
- u_logic_r34 NAND2xp5_ASAP7_75t_R + PLACED ( 34000 0 ) N ;
- u_logic_r35 NAND2xp5_ASAP7_75t_R + PLACED ( 35000 0 ) N ;
- u_logic_r36 NAND2xp5_ASAP7_75t_R + PLACED ( 36000 0 ) N ;
- u_logic_r37 NAND2xp5_ASAP7_75t_R + PLACED ( 37000 0 ) N ;
- u_logic_r38 NAND2xp5_ASAP7_75t_R + PLACED ( 38000 0 ) N ;
- u_logic_r39 NAND2xp5_ASAP7_75t_R + PLACED ( 39000 0 ) N ;
- u_logic_r40 NAND2xp5_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
- u_logic_r41 NAND2xp5_ASAP7_75t_R + PLACED ( 41000 0 ) N ;
- u_logic_r42 NAND2xp5_ASAP7_75t_R + PLACED ( 42000 0 ) N ;
- u_logic_r43 NAND2xp5_ASAP7_75t_R + PLACED ( 43000 0 ) N ;
- u_logic_r44 NAND2xp5_ASAP7_75t_R + PLACED ( 44000 0 ) N ;
- u_logic_r45 NAND2xp5_ASAP7_75t_R + PLACED ( 45000 0 ) N ;
- u_logic_r46 NAND2xp5_ASAP7_75t_R + PLACED ( 46000 0 ) N ;
- u_logic_r47 NAND2xp5_ASAP7_75t_R + PLACED ( 47000 0 ) N ;
- u_logic_r48 NAND2xp5_ASAP7_75t_R + PLACED ( 48000 0 ) N ;
- u_logic_r49 NAND2xp5_ASAP7_75t_R + PLACED ( 49000 0 ) N ;
- u_logic_r50 NAND2xp5_ASAP7_75t_R + PLACED ( 50000 0 ) N ;
- u_logic_r51 NAND2xp5_ASAP7_75t_R + PLACED ( 51000 0 ) N ;
- u_logic_r52 NAND2xp5_ASAP7_75t_R + PLACED ( 52000 0 ) N ;
- u_logic_r53 NAND2xp5_ASAP7_75t_R + PLACED ( 53000 0 ) N ;
- u_logic_r54 NAND2xp5_ASAP7_75t_R + PLACED ( 54000 0 ) N ;
- u_logic_r55 NAND2xp5_ASAP7_75t_R + PLACED ( 55000 0 ) N ;
- u_logic_r56 NAND2xp5_ASAP7_75t_R + PLACED ( 56000 0 ) N ;
- u_logic_r57 NAND2xp5_ASAP7_75t_R + PLACED ( 57000 0 ) N ;
- u_logic_r58 NAND2xp5_ASAP7_75t_R + PLACED ( 58000 0 ) N ;
- u_logic_r59 NAND2xp5_ASAP7_75t_R + PLACED ( 59000 0 ) N ;
- u_logic_r60 NAND2xp5_ASAP7_75t_R + PLACED ( 60000 0 ) N ;
- u_logic_r61 NAND2xp5_ASAP7_75t_R + PLACED ( 61000 0 ) N ;
- u_logic_r62 NAND2xp5_ASAP7_75t_R + PLACED ( 62000 0 ) N ;
- u_logic_r63 NAND2xp5_ASAP7_75t_R + PLACED ( 63000 0 ) N ;
- u_logic_r64 NAND2xp5_ASAP7_75t_R + PLACED ( 64000 0 ) N ;
- u_logic_r65 NAND2xp5_ASAP7_75t_R + PLACED ( 65000 0 ) N ;
- u_logic_r66 NAND2xp5_ASAP7_75t_R + PLACED ( 66000 0 ) N ;
- u_logic_r67 NAND2xp5_ASAP7_75t_R + PLACED ( 67000 0 ) N ;
- u_logic_r68 NAND2xp5_ASAP7_75t_R + PLACED ( 68000 0 ) N ;
- u_logic_r69 NAND2xp5_ASAP7_75t_R + PLACED ( 69000 0 ) N ;
- u_logic_r70 NAND2xp5_ASAP7_75t_R + PLACED ( 70000 0 ) N ;
- u_logic_r71 NAND2xp5_ASAP7_75t_R + PLACED ( 71000 0 ) N ;
- u_logic_r72 NAND2xp5_ASAP7_75t_R + PLACED ( 72000 0 ) N ;
- u_logic_r73 NAND2xp5_ASAP7_75t_R + PLACED ( 73000 0 ) N ;
- u_logic_r74 NAND2xp5_ASAP7_75t_R + PLACED ( 74000 0 ) N ;
- u_logic_r75 NAND2xp5_ASAP7_75t_R + PLACED ( 75000 0 ) N ;
- u_logic_r76 NAND2xp5_ASAP7_75t_R + PLACED ( 76000 0 ) N ;
- u_logic_r77 NAND2xp5_ASAP7_75t_R + PLACED ( 77000 0 ) N ;
- u_logic_r78 NAND2xp5_ASAP7_75t_R + PLACED ( 78000 0 ) N ;
- u_logic_r79 NAND2xp5_ASAP7_75t_R + PLACED ( 79000 0 ) N ;
- u_logic_r80 NAND2xp5_ASAP7_75t_R + PLACED ( 80000 0 ) N ;
- u_logic_r81 NAND2xp5_ASAP7_75t_R + PLACED ( 81000 0 ) N ;
- u_logic_r82 NAND2xp5_ASAP7_75t_R + PLACED ( 82000 0 ) N ;
- u_logic_r83 NAND2xp5_ASAP7_75t_R + PLACED ( 83000 0 ) N ;
- u_logic_r84 NAND2xp5_ASAP7_75t_R + PLACED ( 84000 0 ) N ;
- u_logic_r85 NAND2xp5_ASAP7_75t_R + PLACED ( 85000 0 ) N ;
- u_logic_r86 NAND2xp5_ASAP7_75t_R + PLACED ( 86000 0 ) N ;
- u_logic_r87 NAND2xp5_ASAP7_75t_R + PLACED ( 87000 0 ) N ;
- u_logic_r88 NAND2xp5_ASAP7_75t_R + PLACED ( 88000 0 ) N ;
- u_logic_r89 NAND2xp5_ASAP7_75t_R + PLACED ( 89000 0 ) N ;
- u_logic_r90 NAND2xp5_ASAP7_75t_R + PLACED ( 90000 0 ) N ;
- u_logic_r91 NAND2xp5_ASAP7_75t_R + PLACED ( 91000 0 ) N ;
- u_logic_r92 NAND2xp5_ASAP7_75t_R + PLACED ( 92000 0 ) N ;
- u_logic_r93 NAND2xp5_ASAP7_75t_R + PLACED ( 93000 0 ) N ;
- u_logic_r94 NAND2xp5_ASAP7_75t_R + PLACED ( 94000 0 ) N ;
- u_logic_r95 NAND2xp5_ASAP7_75t_R + PLACED ( 95000 0 ) N ;
- u_logic_r96 NAND2xp5_ASAP7_75t_R + PLACED ( 96000 0 ) N ;
- u_logic_r97 NAND2xp5_ASAP7_75t_R + PLACED ( 97000 0 ) N ;
- u_logic_r98 NAND2xp5_ASAP7_75t_R + PLACED ( 98000 0 ) N ;
- u_logic_r99 NAND2xp5_ASAP7_75t_R + PLACED ( 99000 0 ) N ;
- u_logic_r100 NAND2xp5_ASAP7_75t_R + PLACED ( 100000 0 ) N ;
- u_logic_r101 NAND2xp5_ASAP7_75t_R + PLACED ( 101000 0 ) N ;
- u_logic_r102 NAND2xp5_ASAP7_75t_R + PLACED ( 102000 0 ) N ;
- u_logic_r103 NAND2xp5_ASAP7_75t_R + PLACED ( 103000 0 ) N ;
- u_logic_r104 NAND2xp5_ASAP7_75t_R + PLACED ( 104000 0 ) N ;
- u_logic_r105 NAND2xp5_ASAP7_75t_R + PLACED ( 105000 0 ) N ;
- u_logic_r106 NAND2xp5_ASAP7_75t_R + PLACED ( 106000 0 ) N ;
- u_logic_r107 NAND2xp5_ASAP7_75t_R + PLACED ( 107000 0 ) N ;
- u_logic_r108 NAND2xp5_ASAP7_75t_R + PLACED ( 108000 0 ) N ;
- u_logic_r109 NAND2xp5_ASAP7_75t_R + PLACED ( 109000 0 ) N ;
- u_logic_r110 NAND2xp5_ASAP7_75t_R + PLACED ( 110000 0 ) N ;
- u_logic_r111 NAND2xp5_ASAP7_75t_R + PLACED ( 111000 0 ) N ;
- u_logic_r112 NAND2xp5_ASAP7_75t_R + PLACED ( 112000 0 ) N ;
- u_logic_r113 NAND2xp5_ASAP7_75t_R + PLACED ( 113000 0 ) N ;
- u_logic_r114 NAND2xp5_ASAP7_75t_R + PLACED ( 114000 0 ) N ;
- u_logic_r115 NAND2xp5_ASAP7_75t_R + PLACED ( 115000 0 ) N ;
- u_logic_r116 NAND2xp5_ASAP7_75t_R + PLACED ( 116000 0 ) N ;
- u_logic_r117 NAND2xp5_ASAP7_75t_R + PLACED ( 117000 0 ) N ;
- u_logic_r118 NAND2xp5_ASAP7_75t_R + PLACED ( 118000 0 ) N ;
- u_logic_r119 NAND2xp5_ASAP7_75t_R + PLACED ( 119000 0 ) N ;
- u_logic_r120 NAND2xp5_ASAP7_75t_R + PLACED ( 120000 0 ) N ;
- u_logic_r121 NAND2xp5_ASAP7_75t_R + PLACED ( 121000 0 ) N ;
- u_logic_r122 NAND2xp5_ASAP7_75t_R + PLACED ( 122000 0 ) N ;
- u_logic_r123 NAND2xp5_ASAP7_75t_R + PLACED ( 123000 0 ) N ;
- u_logic_r124 NAND2xp5_ASAP7_75t_R + PLACED ( 124000 0 ) N ;
- u_logic_r125 NAND2xp5_ASAP7_75t_R + PLACED ( 125000 0 ) N ;
- u_logic_r126 NAND2xp5_ASAP7_75t_R + PLACED ( 126000 0 ) N ;
- u_logic_r127 NAND2xp5_ASAP7_75t_R + PLACED ( 127000 0 ) N ;
- u_logic_r128 NAND2xp5_ASAP7_75t_R + PLACED ( 128000 0 ) N ;
- u_logic_r129 NAND2xp5_ASAP7_75t_R + PLACED ( 129000 0 ) N ;
- u_logic_r130 NAND2xp5_ASAP7_75t_R + PLACED ( 130000 0 ) N ;
- u_logic_r131 NAND2xp5_ASAP7_75t_R + PLACED ( 131000 0 ) N ;
- u_logic_r132 NAND2xp5_ASAP7_75t_R + PLACED ( 132000 0 ) N ;
- u_logic_r133 NAND2xp5_ASAP7_75t_R + PLACED ( 133000 0 ) N ;
- u_logic_r134 NAND2xp5_ASAP7_75t_R + PLACED ( 134000 0 ) N ;
- u_logic_r135 NAND2xp5_ASAP7_75t_R + PLACED ( 135000 0 ) N ;
- u_logic_r136 NAND2xp5_ASAP7_75t_R + PLACED ( 136000 0 ) N ;
- u_logic_r137 NAND2xp5_ASAP7_75t_R + PLACED ( 137000 0 ) N ;
- u_logic_r138 NAND2xp5_ASAP7_75t_R + PLACED ( 138000 0 ) N ;
- u_logic_r139 NAND2xp5_ASAP7_75t_R + PLACED ( 139000 0 ) N ;
- u_logic_r140 NAND2xp5_ASAP7_75t_R + PLACED ( 140000 0 ) N ;
- u_logic_r141 NAND2xp5_ASAP7_75t_R + PLACED ( 141000 0 ) N ;
- u_logic_r142 NAND2xp5_ASAP7_75t_R + PLACED ( 142000 0 ) N ;
- u_logic_r143 NAND2xp5_ASAP7_75t_R + PLACED ( 143000 0 ) N ;
- u_logic_r144 NAND2xp5_ASAP7_75t_R + PLACED ( 144000 0 ) N ;
- u_logic_r145 NAND2xp5_ASAP7_75t_R + PLACED ( 145000 0 ) N ;
- u_logic_r146 NAND2xp5_ASAP7_75t_R + PLACED ( 146000 0 ) N ;
- u_logic_r147 NAND2xp5_ASAP7_75t_R + PLACED ( 147000 0 ) N ;
- u_logic_r148 NAND2xp5_ASAP7_75t_R + PLACED ( 148000 0 ) N ;
- u_logic_r149 NAND2xp5_ASAP7_75t_R + PLACED ( 149000 0 ) N ;
- u_logic_r150 NAND2xp5_ASAP7_75t_R + PLACED ( 150000 0 ) N ;
- u_logic_r151 NAND2xp5_ASAP7_75t_R + PLACED ( 151000 0 ) N ;
- u_logic_r152 NAND2xp5_ASAP7_75t_R + PLACED ( 152000 0 ) N ;
- u_logic_r153 NAND2xp5_ASAP7_75t_R + PLACED ( 153000 0 ) N ;
- u_logic_r154 NAND2xp5_ASAP7_75t_R + PLACED ( 154000 0 ) N ;
- u_logic_r155 NAND2xp5_ASAP7_75t_R + PLACED ( 155000 0 ) N ;
- u_logic_r156 NAND2xp5_ASAP7_75t_R + PLACED ( 156000 0 ) N ;
- u_logic_r157 NAND2xp5_ASAP7_75t_R + PLACED ( 157000 0 ) N ;
- u_logic_r158 NAND2xp5_ASAP7_75t_R + PLACED ( 158000 0 ) N ;
- u_logic_r159 NAND2xp5_ASAP7_75t_R + PLACED ( 159000 0 ) N ;
- u_logic_r160 NAND2xp5_ASAP7_75t_R + PLACED ( 160000 0 ) N ;
- u_logic_r161 NAND2xp5_ASAP7_75t_R + PLACED ( 161000 0 ) N ;
- u_logic_r162 NAND2xp5_ASAP7_75t_R + PLACED ( 162000 0 ) N ;
- u_logic_r163 NAND2xp5_ASAP7_75t_R + PLACED ( 163000 0 ) N ;
- u_logic_r164 NAND2xp5_ASAP7_75t_R + PLACED ( 164000 0 ) N ;
- u_logic_r165 NAND2xp5_ASAP7_75t_R + PLACED ( 165000 0 ) N ;
- u_logic_r166 NAND2xp5_ASAP7_75t_R + PLACED ( 166000 0 ) N ;
- u_logic_r167 NAND2xp5_ASAP7_75t_R + PLACED ( 167000 0 ) N ;
- u_logic_r168 NAND2xp5_ASAP7_75t_R + PLACED ( 168000 0 ) N ;
- u_logic_r169 NAND2xp5_ASAP7_75t_R + PLACED ( 169000 0 ) N ;
- u_logic_r170 NAND2xp5_ASAP7_75t_R + PLACED ( 170000 0 ) N ;
- u_logic_r171 NAND2xp5_ASAP7_75t_R + PLACED ( 171000 0 ) N ;
- u_logic_r172 NAND2xp5_ASAP7_75t_R + PLACED ( 172000 0 ) N ;
- u_logic_r173 NAND2xp5_ASAP7_75t_R + PLACED ( 173000 0 ) N ;
- u_logic_r174 NAND2xp5_ASAP7_75t_R + PLACED ( 174000 0 ) N ;
- u_logic_r175 NAND2xp5_ASAP7_75t_R + PLACED ( 175000 0 ) N ;
- u_logic_r176 NAND2xp5_ASAP7_75t_R + PLACED ( 176000 0 ) N ;
- u_logic_r177 NAND2xp5_ASAP7_75t_R + PLACED ( 177000 0 ) N ;
- u_logic_r178 NAND2xp5_ASAP7_75t_R + PLACED ( 178000 0 ) N ;
- u_logic_r179 NAND2xp5_ASAP7_75t_R + PLACED ( 179000 0 ) N ;
- u_logic_r180 NAND2xp5_ASAP7_75t_R + PLACED ( 180000 0 ) N ;
- u_logic_r181 NAND2xp5_ASAP7_75t_R + PLACED ( 181000 0 ) N ;
- u_logic_r182 NAND2xp5_ASAP7_75t_R + PLACED ( 182000 0 ) N ;
- u_logic_r183 NAND2xp5_ASAP7_75t_R + PLACED ( 183000 0 ) N ;
- u_logic_r184 NAND2xp5_ASAP7_75t_R + PLACED ( 184000 0 ) N ;
- u_logic_r185 NAND2xp5_ASAP7_75t_R + PLACED ( 185000 0 ) N ;
- u_logic_r186 NAND2xp5_ASAP7_75t_R + PLACED ( 186000 0 ) N ;
- u_logic_r187 NAND2xp5_ASAP7_75t_R + PLACED ( 187000 0 ) N ;
- u_logic_r188 NAND2xp5_ASAP7_75t_R + PLACED ( 188000 0 ) N ;
- u_logic_r189 NAND2xp5_ASAP7_75t_R + PLACED ( 189000 0 ) N ;
- u_logic_r190 NAND2xp5_ASAP7_75t_R + PLACED ( 190000 0 ) N ;
- u_logic_r191 NAND2xp5_ASAP7_75t_R + PLACED ( 191000 0 ) N ;
- u_logic_r192 NAND2xp5_ASAP7_75t_R + PLACED ( 192000 0 ) N ;
- u_logic_r193 NAND2xp5_ASAP7_75t_R + PLACED ( 193000 0 ) N ;
- u_logic_r194 NAND2xp5_ASAP7_75t_R + PLACED ( 194000 0 ) N ;
- u_logic_r195 NAND2xp5_ASAP7_75t_R + PLACED ( 195000 0 ) N ;
- u_logic_r196 NAND2xp5_ASAP7_75t_R + PLACED ( 196000 0 ) N ;
- u_logic_r197 NAND2xp5_ASAP7_75t_R + PLACED ( 197000 0 ) N ;
- u_logic_r198 NAND2xp5_ASAP7_75t_R + PLACED ( 198000 0 ) N ;
- u_logic_r199 NAND2xp5_ASAP7_75t_R + PLACED ( 199000 0 ) N ;
- u_logic_r200 NAND2xp5_ASAP7_75t_R + PLACED ( 200000 0 ) N ;
- u_logic_r201 NAND2xp5_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- u_logic_r202 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
- u_logic_r203 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
- u_logic_r204 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
- u_logic_r205 NAND2xp5_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
- u_logic_r206 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
- u_logic_r207 NAND2xp5_ASAP7_75t_R + PLACED ( 6000 270 ) N ;
- u_logic_r208 NAND2xp5_ASAP7_75t_R + PLACED ( 7000 270 ) N ;
- u_logic_r209 NAND2xp5_ASAP7_75t_R + PLACED ( 8000 270 ) N ;
- u_logic_r210 NAND2xp5_ASAP7_75t_R + PLACED ( 9000 270 ) N ;
- u_logic_r211 NAND2xp5_ASAP7_75t_R + PLACED ( 10000 270 ) N ;
- u_logic_r212 NAND2xp5_ASAP7_75t_R + PLACED ( 11000 270 ) N ;
- u_logic_r213 NAND2xp5_ASAP7_75t_R + PLACED ( 12000 270 ) N ;
- u_logic_r214 NAND2xp5_ASAP7_75t_R + PLACED ( 13000 270 ) N ;
- u_logic_r215 NAND2xp5_ASAP7_75t_R + PLACED ( 14000 270 ) N ;
- u_logic_r216 NAND2xp5_ASAP7_75t_R + PLACED ( 15000 270 ) N ;
- u_logic_r217 NAND2xp5_ASAP7_75t_R + PLACED ( 16000 270 ) N ;
- u_logic_r218 NAND2xp5_ASAP7_75t_R + PLACED ( 17000 270 ) N ;
- u_logic_r219 NAND2xp5_ASAP7_75t_R + PLACED ( 18000 270 ) N ;
- u_logic_r220 NAND2xp5_ASAP7_75t_R + PLACED ( 19000 270 ) N ;
- u_logic_r221 NAND2xp5_ASAP7_75t_R + PLACED ( 20000 270 ) N ;
- u_logic_r222 NAND2xp5_ASAP7_75t_R + PLACED ( 21000 270 ) N ;
- u_logic_r223 NAND2xp5_ASAP7_75t_R + PLACED ( 22000 270 ) N ;
- u_logic_r224 NAND2xp5_ASAP7_75t_R + PLACED ( 23000 270 ) N ;
- u_logic_r225 NAND2xp5_ASAP7_75t_R + PLACED ( 24000 270 ) N ;
- u_logic_r226 NAND2xp5_ASAP7_75t_R + PLACED ( 25000 270 ) N ;
- u_logic_r227 NAND2xp5_ASAP7_75t_R + PLACED ( 26000 270 ) N ;
- u_logic_r228 NAND2xp5_ASAP7_75t_R + PLACED ( 27000 270 ) N ;
- u_logic_r229 NAND2xp5_ASAP7_75t_R + PLACED ( 28000 270 ) N ;
- u_logic_r230 NAND2xp5_ASAP7_75t_R + PLACED ( 29000 270 ) N ;
- u_logic_r231 NAND2xp5_ASAP7_75t_R + PLACED ( 30000 270 ) N ;
- u_logic_r232 NAND2xp5_ASAP7_75t_R + PLACED ( 31000 270 ) N ;
- u_logic_r233 NAND2xp5_ASAP7_75t_R + PLACED ( 32000 270 ) N ;
- u_logic_r234 NAND2xp5_ASAP7_75t_R + PLACED ( 33000 270 ) N ;
- u_logic_r235 NAND2xp5_ASAP7_75t_R + PLACED ( 34000 270 ) N ;
- u_logic_r236 NAND2xp5_ASAP7_75t_R + PLACED ( 35000 270 ) N ;
- u_logic_r237 NAND2xp5_ASAP7_75t_R + PLACED ( 36000 270 ) N ;
- u_logic_r238 NAND2xp5_ASAP7_75t_R + PLACED ( 37000 270 ) N ;
- u_logic_r239 NAND2xp5_ASAP7_75t_R + PLACED ( 38000 270 ) N ;
- u_logic_r240 NAND2xp5_ASAP7_75t_R + PLACED ( 39000 270 ) N ;
- u_logic_r241 NAND2xp5_ASAP7_75t_R + PLACED ( 40000 270 ) N ;
- u_logic_r242 NAND2xp5_ASAP7_75t_R + PLACED ( 41000 270 ) N ;
- u_logic_r243 NAND2xp5_ASAP7_75t_R + PLACED ( 42000 270 ) N ;
- u_logic_r244 NAND2xp5_ASAP7_75t_R + PLACED ( 43000 270 ) N ;
- u_logic_r245 NAND2xp5_ASAP7_75t_R + PLACED ( 44000 270 ) N ;
- u_logic_r246 NAND2xp5_ASAP7_75t_R + PLACED ( 45000 270 ) N ;
- u_logic_r247 NAND2xp5_ASAP7_75t_R + PLACED ( 46000 270 ) N ;
- u_logic_r248 NAND2xp5_ASAP7_75t_R + PLACED ( 47000 270 ) N ;
- u_logic_r249 NAND2xp5_ASAP7_75t_R + PLACED ( 48000 270 ) N ;
- u_logic_r250 NAND2xp5_ASAP7_75t_R + PLACED ( 49000 270 ) N ;
- u_logic_r251 NAND2xp5_ASAP7_75t_R + PLACED ( 50000 270 ) N ;
- u_logic_r252 NAND2xp5_ASAP7_75t_R + PLACED ( 51000 270 ) N ;
- u_logic_r253 NAND2xp5_ASAP7_75t_R + PLACED ( 52000 270 ) N ;
- u_logic_r254 NAND2xp5_ASAP7_75t_R + PLACED ( 53000 270 ) N ;
- u_logic_r255 NAND2xp5_ASAP7_75t_R + PLACED ( 54000 270 ) N ;
- u_logic_r256 NAND2xp5_ASAP7_75t_R + PLACED ( 55000 270 ) N ;
- u_logic_r257 NAND2xp5_ASAP7_75t_R + PLACED ( 56000 270 ) N ;
- u_logic_r258 NAND2xp5_ASAP7_75t_R + PLACED ( 57000 270 ) N ;
- u_logic_r259 NAND2xp5_ASAP7_75t_R + PLACED ( 58000 270 ) N ;
- u_logic_r260 NAND2xp5_ASAP7_75t_R + PLACED ( 59000 270 ) N ;
- u_logic_r261 NAND2xp5_ASAP7_75t_R + PLACED ( 60000 270 ) N ;
- u_logic_r262 NAND2xp5_ASAP7_75t_R + PLACED ( 61000 270 ) N ;
- u_logic_r263 NAND2xp5_ASAP7_75t_R + PLACED ( 62000 270 ) N ;
- u_logic_r264 NAND2xp5_ASAP7_75t_R + PLACED ( 63000 270 ) N ;
- u_logic_r265 NAND2xp5_ASAP7_75t_R + PLACED ( 64000 270 ) N ;
- u_logic_r266 NAND2xp5_ASAP7_75t_R + PLACED ( 65000 270 ) N ;
- u_logic_r267 NAND2xp5_ASAP7_75t_R + PLACED ( 66000 270 ) N ;
- u_logic_r268 NAND2xp5_ASAP7_75t_R + PLACED ( 67000 270 ) N ;
- u_logic_r269 NAND2xp5_ASAP7_75t_R + PLACED ( 68000 270 ) N ;
- u_logic_r270 NAND2xp5_ASAP7_75t_R + PLACED ( 69000 270 ) N ;
- u_logic_r271 NAND2xp5_ASAP7_75t_R + PLACED ( 70000 270 ) N ;
- u_logic_r272 NAND2xp5_ASAP7_75t_R + PLACED ( 71000 270 ) N ;
- u_logic_r273 NAND2xp5_ASAP7_75t_R + PLACED ( 72000 270 ) N ;
- u_logic_r274 NAND2xp5_ASAP7_75t_R + PLACED ( 73000 270 ) N ;
- u_logic_r275 NAND2xp5_ASAP7_75t_R + PLACED ( 74000 270 ) N ;
- u_logic_r276 NAND2xp5_ASAP7_75t_R + PLACED ( 75000 270 ) N ;
- u_logic_r277 NAND2xp5_ASAP7_75t_R + PLACED ( 76000 270 ) N ;
- u_logic_r278 NAND2xp5_ASAP7_75t_R + PLACED ( 77000 270 ) N ;
- u_logic_r279 NAND2xp5_ASAP7_75t_R + PLACED ( 78000 270 ) N ;
- u_logic_r280 NAND2xp5_ASAP7_75t_R + PLACED ( 79000 270 ) N ;
- u_logic_r281 NAND2xp5_ASAP7_75t_R + PLACED ( 80000 270 ) N ;
- u_logic_r282 NAND2xp5_ASAP7_75t_R + PLACED ( 81000 270 ) N ;
- u_logic_r283 NAND2xp5_ASAP7_75t_R + PLACED ( 82000 270 ) N ;
- u_logic_r284 NAND2xp5_ASAP7_75t_R + PLACED ( 83000 270 ) N ;
- u_logic_r285 NAND2xp5_ASAP7_75t_R + PLACED ( 84000 270 ) N ;
- u_logic_r286 NAND2xp5_ASAP7_75t_R + PLACED ( 85000 270 ) N ;
- u_logic_r287 NAND2xp5_ASAP7_75t_R + PLACED ( 86000 270 ) N ;
- u_logic_r288 NAND2xp5_ASAP7_75t_R + PLACED ( 87000 270 ) N ;
- u_logic_r289 NAND2xp5_ASAP7_75t_R + PLACED ( 88000 270 ) N ;
- u_logic_r290 NAND2xp5_ASAP7_75t_R + PLACED ( 89000 270 ) N ;
- u_logic_r291 NAND2xp5_ASAP7_75t_R + PLACED ( 90000 270 ) N ;
- u_logic_r292 NAND2xp5_ASAP7_75t_R + PLACED ( 91000 270 ) N ;
- u_logic_r293 NAND2xp5_ASAP7_75t_R + PLACED ( 92000 270 ) N ;
- u_logic_r294 NAND2xp5_ASAP7_75t_R + PLACED ( 93000 270 ) N ;
- u_logic_r295 NAND2xp5_ASAP7_75t_R + PLACED ( 94000 270 ) N ;
- u_logic_r296 NAND2xp5_ASAP7_75t_R + PLACED ( 95000 270 ) N ;
- u_logic_r297 NAND2xp5_ASAP7_75t_R + PLACED ( 96000 270 ) N ;
- u_logic_r298 NAND2xp5_ASAP7_75t_R + PLACED ( 97000 270 ) N ;
- u_logic_r299 NAND2xp5_ASAP7_75t_R + PLACED ( 98000 270 ) N ;
- u_logic_r300 NAND2xp5_ASAP7_75t_R + PLACED ( 99000 270 ) N ;
- u_logic_r301 NAND2xp5_ASAP7_75t_R + PLACED ( 100000 270 ) N ;
- u_logic_r302 NAND2xp5_ASAP7_75t_R + PLACED ( 101000 270 ) N ;
- u_logic_r303 NAND2xp5_ASAP7_75t_R + PLACED ( 102000 270 ) N ;
- u_logic_r304 NAND2xp5_ASAP7_75t_R + PLACED ( 103000 270 ) N ;
- u_logic_r305 NAND2xp5_ASAP7_75t_R + PLACED ( 104000 270 ) N ;
- u_logic_r306 NAND2xp5_ASAP7_75t_R + PLACED ( 105000 270 ) N ;
- u_logic_r307 NAND2xp5_ASAP7_75t_R + PLACED ( 106000 270 ) N ;
- u_logic_r308 NAND2xp5_ASAP7_75t_R + PLACED ( 107000 270 ) N ;
- u_logic_r309 NAND2xp5_ASAP7_75t_R + PLACED ( 108000 270 ) N ;
- u_logic_r310 NAND2xp5_ASAP7_75t_R + PLACED ( 109000 270 ) N ;
- u_logic_r311 NAND2xp5_ASAP7_75t_R + PLACED ( 110000 270 ) N ;
- u_logic_r312 NAND2xp5_ASAP7_75t_R + PLACED ( 111000 270 ) N ;
- u_logic_r313 NAND2xp5_ASAP7_75t_R + PLACED ( 112000 270 ) N ;
- u_logic_r314 NAND2xp5_ASAP7_75t_R + PLACED ( 113000 270 ) N ;
- u_logic_r315 NAND2xp5_ASAP7_75t_R + PLACED ( 114000 270 ) N ;
- u_logic_r316 NAND2xp5_ASAP7_75t_R + PLACED ( 115000 270 ) N ;
- u_logic_r317 NAND2xp5_ASAP7_75t_R + PLACED ( 116000 270 ) N ;
- u_logic_r318 NAND2xp5_ASAP7_75t_R + PLACED ( 117000 270 ) N ;
- u_logic_r319 NAND2xp5_ASAP7_75t_R + PLACED ( 118000 270 ) N ;
- u_logic_r320 NAND2xp5_ASAP7_75t_R + PLACED ( 119000 270 ) N ;
- u_logic_r321 NAND2xp5_ASAP7_75t_R + PLACED ( 120000 270 ) N ;
- u_logic_r322 NAND2xp5_ASAP7_75t_R + PLACED ( 121000 270 ) N ;
- u_logic_r323 NAND2xp5_ASAP7_75t_R + PLACED ( 122000 270 ) N ;
- u_logic_r324 NAND2xp5_ASAP7_75t_R + PLACED ( 123000 270 ) N ;
- u_logic_r325 NAND2xp5_ASAP7_75t_R + PLACED ( 124000 270 ) N ;
- u_logic_r326 NAND2xp5_ASAP7_75t_R + PLACED ( 125000 270 ) N ;
- u_logic_r327 NAND2xp5_ASAP7_75t_R + PLACED ( 126000 270 ) N ;
- u_logic_r328 NAND2xp5_ASAP7_75t_R + PLACED ( 127000 270 ) N ;
- u_logic_r329 NAND2xp5_ASAP7_75t_R + PLACED ( 128000 270 ) N ;
- u_logic_r330 NAND2xp5_ASAP7_75t_R + PLACED ( 129000 270 ) N ;
- u_logic_r331 NAND2xp5_ASAP7_75t_R + PLACED ( 130000 270 ) N ;
- u_logic_r332 NAND2xp5_ASAP7_75t_R + PLACED ( 131000 270 ) N ;
- u_logic_r333 NAND2xp5_ASAP7_75t_R + PLACED ( 132000 270 ) N ;
- u_logic_r334 NAND2xp5_ASAP7_75t_R + PLACED ( 133000 270 ) N ;
- u_logic_r335 NAND2xp5_ASAP7_75t_R + PLACED ( 134000 270 ) N ;
- u_logic_r336 NAND2xp5_ASAP7_75t_R + PLACED ( 135000 270 ) N ;
- u_logic_r337 NAND2xp5_ASAP7_75t_R + PLACED ( 136000 270 ) N ;
- u_logic_r338 NAND2xp5_ASAP7_75t_R + PLACED ( 137000 270 ) N ;
- u_logic_r339 NAND2xp5_ASAP7_75t_R + PLACED ( 138000 270 ) N ;
- u_logic_r340 NAND2xp5_ASAP7_75t_R + PLACED ( 139000 270 ) N ;
- u_logic_r341 NAND2xp5_ASAP7_75t_R + PLACED ( 140000 270 ) N ;
- u_logic_r342 NAND2xp5_ASAP7_75t_R + PLACED ( 141000 270 ) N ;
- u_logic_r343 NAND2xp5_ASAP7_75t_R + PLACED ( 142000 270 ) N ;
- u_logic_r344 NAND2xp5_ASAP7_75t_R + PLACED ( 143000 270 ) N ;
- u_logic_r345 NAND2xp5_ASAP7_75t_R + PLACED ( 144000 270 ) N ;
- u_logic_r346 NAND2xp5_ASAP7_75t_R + PLACED ( 145000 270 ) N ;
- u_logic_r347 NAND2xp5_ASAP7_75t_R + PLACED ( 146000 270 ) N ;
- u_logic_r348 NAND2xp5_ASAP7_75t_R + PLACED ( 147000 270 ) N ;
- u_logic_r349 NAND2xp5_ASAP7_75t_R + PLACED ( 148000 270 ) N ;
- u_logic_r350 NAND2xp5_ASAP7_75t_R + PLACED ( 149000 270 ) N ;
- u_logic_r351 NAND2xp5_ASAP7_75t_R + PLACED ( 150000 270 ) N ;
- u_logic_r352 NAND2xp5_ASAP7_75t_R + PLACED ( 151000 270 ) N ;
- u_logic_r353 NAND2xp5_ASAP7_75t_R + PLACED ( 152000 270 ) N ;
- u_logic_r354 NAND2xp5_ASAP7_75t_R + PLACED ( 153000 270 ) N ;
- u_logic_r355 NAND2xp5_ASAP7_75t_R + PLACED ( 154000 270 ) N ;
- u_logic_r356 NAND2xp5_ASAP7_75t_R + PLACED ( 155000 270 ) N ;
- u_logic_r357 NAND2xp5_ASAP7_75t_R + PLACED ( 156000 270 ) N ;
- u_logic_r358 NAND2xp5_ASAP7_75t_R + PLACED ( 157000 270 ) N ;
- u_logic_r359 NAND2xp5_ASAP7_75t_R + PLACED ( 158000 270 ) N ;
- u_logic_r360 NAND2xp5_ASAP7_75t_R + PLACED ( 159000 270 ) N ;
- u_logic_r361 NAND2xp5_ASAP7_75t_R + PLACED ( 160000 270 ) N ;
- u_logic_r362 NAND2xp5_ASAP7_75t_R + PLACED ( 161000 270 ) N ;
- u_logic_r363 NAND2xp5_ASAP7_75t_R + PLACED ( 162000 270 ) N ;
- u_logic_r364 NAND2xp5_ASAP7_75t_R + PLACED ( 163000 270 ) N ;
- u_logic_r365 NAND2xp5_ASAP7_75t_R + PLACED ( 164000 270 ) N ;
- u_logic_r366 NAND2xp5_ASAP7_75t_R + PLACED ( 165000 270 ) N ;
- u_logic_r367 NAND2xp5_ASAP7_75t_R + PLACED ( 166000 270 ) N ;
- u_logic_r368 NAND2xp5_ASAP7_75t_R + PLACED ( 167000 270 ) N ;
- u_logic_r369 NAND2xp5_ASAP7_75t_R + PLACED ( 168000 270 ) N ;
- u_logic_r370 NAND2xp5_ASAP7_75t_R + PLACED ( 169000 270 ) N ;
- u_logic_r371 NAND2xp5_ASAP7_75t_R + PLACED ( 170000 270 ) N ;
- u_logic_r372 NAND2xp5_ASAP7_75t_R + PLACED ( 171000 270 ) N ;
- u_logic_r373 NAND2xp5_ASAP7_75t_R + PLACED ( 172000 270 ) N ;
- u_logic_r374 NAND2xp5_ASAP7_75t_R + PLACED ( 173000 270 ) N ;
- u_logic_r375 NAND2xp5_ASAP7_75t_R + PLACED ( 174000 270 ) N ;
- u_logic_r376 NAND2xp5_ASAP7_75t_R + PLACED ( 175000 270 ) N ;
- u_logic_r377 NAND2xp5_ASAP7_75t_R + PLACED ( 176000 270 ) N ;
- u_logic_r378 NAND2xp5_ASAP7_75t_R + PLACED ( 177000 270 ) N ;
- u_logic_r379 NAND2xp5_ASAP7_75t_R + PLACED ( 178000 270 ) N ;
- u_logic_r380 NAND2xp5_ASAP7_75t_R + PLACED ( 179000 270 ) N ;
- u_logic_r381 NAND2xp5_ASAP7_75t_R + PLACED ( 180000 270 ) N ;
- u_logic_r382 NAND2xp5_ASAP7_75t_R + PLACED ( 181000 270 ) N ;
- u_logic_r383 NAND2xp5_ASAP7_75t_R + PLACED ( 182000 270 ) N ;
- u_logic_r384 NAND2xp5_ASAP7_75t_R + PLACED ( 183000 270 ) N ;
- u_logic_r385 NAND2xp5_ASAP7_75t_R + PLACED ( 184000 270 ) N ;
- u_logic_r386 NAND2xp5_ASAP7_75t_R + PLACED ( 185000 270 ) N ;
- u_logic_r387 NAND2xp5_ASAP7_75t_R + PLACED ( 186000 270 ) N ;
- u_logic_r388 NAND2xp5_ASAP7_75t_R + PLACED ( 187000 270 ) N ;
- u_logic_r389 NAND2xp5_ASAP7_75t_R + PLACED ( 188000 270 ) N ;
- u_logic_r390 NAND2xp5_ASAP7_75t_R + PLACED ( 189000 270 ) N ;
- u_logic_r391 NAND2xp5_ASAP7_75t_R + PLACED ( 190000 270 ) N ;
- u_logic_r392 NAND2xp5_ASAP7_75t_R + PLACED ( 191000 270 ) N ;
- u_logic_r393 NAND2xp5_ASAP7_75t_R + PLACED ( 192000 270 ) N ;
- u_logic_r394 NAND2xp5_ASAP7_75t_R + PLACED ( 193000 270 ) N ;
- u_logic_r395 NAND2xp5_ASAP7_75t_R + PLACED ( 194000 270 ) N ;
- u_logic_r396 NAND2xp5_ASAP7_75t_R + PLACED ( 195000 270 ) N ;
- u_logic_r397 NAND2xp5_ASAP7_75t_R + PLACED ( 196000 270 ) N ;
- u_logic_r398 NAND2xp5_ASAP7_75t_R + PLACED ( 197000 270 ) N ;
- u_logic_r399 NAND2xp5_ASAP7_75t_R + PLACED ( 198000 270 ) N ;
- u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 199000 270 ) N ;
- u_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 200000 270 ) N ;
- u_reg2 SDFHx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- u_reg3 SDFHx1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
- u_reg4 SDFHx1_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
- u_reg5 SDFHx1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
- u_reg6 SDFHx1_ASAP7_75t_L + PLACED ( 4000 540 ) N ;
- u_reg7 SDFHx1_ASAP7_75t_L + PLACED ( 5000 540 ) N ;
- u_reg8 SDFHx1_ASAP7_75t_L + PLACED ( 6000 540 ) N ;
- u_reg9 SDFHx1_ASAP7_75t_L + PLACED ( 7000 540 ) N ;
- u_reg10 SDFHx1_ASAP7_75t_L + PLACED ( 8000 540 ) N ;
- u_reg11 SDFHx1_ASAP7_75t_L + PLACED ( 9000 540 ) N ;
- u_reg12 SDFHx1_ASAP7_75t_L + PLACED ( 10000 540 ) N ;
- u_reg13 SDFHx1_ASAP7_75t_L + PLACED ( 11000 540 ) N ;
- u_reg14 SDFHx1_ASAP7_75t_L + PLACED ( 12000 540 ) N ;
- u_reg15 SDFHx1_ASAP7_75t_L + PLACED ( 13000 540 ) N ;
- u_reg16 SDFHx1_ASAP7_75t_L + PLACED ( 14000 540 ) N ;
- u_reg17 SDFHx1_ASAP7_75t_L + PLACED ( 15000 540 ) N ;
- u_reg18 SDFHx1_ASAP7_75t_L + PLACED ( 16000 540 ) N ;
- u_reg19 SDFHx1_ASAP7_75t_L + PLACED ( 17000 540 ) N ;
- u_reg20 SDFHx1_ASAP7_75t_L + PLACED ( 18000 540 ) N ;
- u_reg21 SDFHx1_ASAP7_75t_L + PLACED ( 19000 540 ) N ;
- u_reg22 SDFHx1_ASAP7_75t_L + PLACED ( 20000 540 ) N ;
- u_reg23 SDFHx1_ASAP7_75t_L + PLACED ( 21000 540 ) N ;
- u_reg24 SDFHx1_ASAP7_75t_L + PLACED ( 22000 540 ) N ;
- u_reg25 SDFHx1_ASAP7_75t_L + PLACED ( 23000 540 ) N ;
- u_reg26 SDFHx1_ASAP7_75t_L + PLACED ( 24000 540 ) N ;
- u_reg27 SDFHx1_ASAP7_75t_L + PLACED ( 25000 540 ) N ;
- u_reg28 SDFHx1_ASAP7_75t_L + PLACED ( 26000 540 ) N ;
- u_reg29 SDFHx1_ASAP7_75t_L + PLACED ( 27000 540 ) N ;
- u_reg30 SDFHx1_ASAP7_75t_L + PLACED ( 28000 540 ) N ;
- u_reg31 SDFHx1_ASAP7_75t_L + PLACED ( 29000 540 ) N ;
- u_reg32 SDFHx1_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
- u_reg33 SDFHx1_ASAP7_75t_L + PLACED ( 31000 540 ) N ;
- u_reg34 SDFHx1_ASAP7_75t_L + PLACED ( 32000 540 ) N ;
- u_reg35 SDFHx1_ASAP7_75t_L + PLACED ( 33000 540 ) N ;
- u_reg36 SDFHx1_ASAP7_75t_L + PLACED ( 34000 540 ) N ;
- u_reg37 SDFHx1_ASAP7_75t_L + PLACED ( 35000 540 ) N ;
- u_reg38 SDFHx1_ASAP7_75t_L + PLACED ( 36000 540 ) N ;
- u_reg39 SDFHx1_ASAP7_75t_L + PLACED ( 37000 540 ) N ;
- u_reg40 SDFHx1_ASAP7_75t_L + PLACED ( 38000 540 ) N ;
- u_reg41 SDFHx1_ASAP7_75t_L + PLACED ( 39000 540 ) N ;
- u_reg42 SDFHx1_ASAP7_75t_L + PLACED ( 40000 540 ) N ;
- u_reg43 SDFHx1_ASAP7_75t_L + PLACED ( 41000 540 ) N ;
- u_reg44 SDFHx1_ASAP7_75t_L + PLACED ( 42000 540 ) N ;
- u_reg45 SDFHx1_ASAP7_75t_L + PLACED ( 43000 540 ) N ;
- u_reg46 SDFHx1_ASAP7_75t_L + PLACED ( 44000 540 ) N ;
- u_reg47 SDFHx1_ASAP7_75t_L + PLACED ( 45000 540 ) N ;
- u_reg48 SDFHx1_ASAP7_75t_L + PLACED ( 46000 540 ) N ;
- u_reg49 SDFHx1_ASAP7_75t_L + PLACED ( 47000 540 ) N ;
- u_reg50 SDFHx1_ASAP7_75t_L + PLACED ( 48000 540 ) N ;
- u_reg51 SDFHx1_ASAP7_75t_L + PLACED ( 49000 540 ) N ;
- u_reg52 SDFHx1_ASAP7_75t_L + PLACED ( 50000 540 ) N ;
- u_reg53 SDFHx1_ASAP7_75t_L + PLACED ( 51000 540 ) N ;
- u_reg54 SDFHx1_ASAP7_75t_L + PLACED ( 52000 540 ) N ;
- u_reg55 SDFHx1_ASAP7_75t_L + PLACED ( 53000 540 ) N ;
- u_reg56 SDFHx1_ASAP7_75t_L + PLACED ( 54000 540 ) N ;
- u_reg57 SDFHx1_ASAP7_75t_L + PLACED ( 55000 540 ) N ;
- u_reg58 SDFHx1_ASAP7_75t_L + PLACED ( 56000 540 ) N ;
- u_reg59 SDFHx1_ASAP7_75t_L + PLACED ( 57000 540 ) N ;
- u_reg60 SDFHx1_ASAP7_75t_L + PLACED ( 58000 540 ) N ;
- u_reg61 SDFHx1_ASAP7_75t_L + PLACED ( 59000 540 ) N ;
- u_reg62 SDFHx1_ASAP7_75t_L + PLACED ( 60000 540 ) N ;
- u_reg63 SDFHx1_ASAP7_75t_L + PLACED ( 61000 540 ) N ;
- u_reg64 SDFHx1_ASAP7_75t_L + PLACED ( 62000 540 ) N ;
- u_reg65 SDFHx1_ASAP7_75t_L + PLACED ( 63000 540 ) N ;
- u_reg66 SDFHx1_ASAP7_75t_L + PLACED ( 64000 540 ) N ;
- u_reg67 SDFHx1_ASAP7_75t_L + PLACED ( 65000 540 ) N ;
- u_reg68 SDFHx1_ASAP7_75t_L + PLACED ( 66000 540 ) N ;
- u_reg69 SDFHx1_ASAP7_75t_L + PLACED ( 67000 540 ) N ;
- u_reg70 SDFHx1_ASAP7_75t_L + PLACED ( 68000 540 ) N ;
- u_reg71 SDFHx1_ASAP7_75t_L + PLACED ( 69000 540 ) N ;
- u_reg72 SDFHx1_ASAP7_75t_L + PLACED ( 70000 540 ) N ;
- u_reg73 SDFHx1_ASAP7_75t_L + PLACED ( 71000 540 ) N ;
- u_reg74 SDFHx1_ASAP7_75t_L + PLACED ( 72000 540 ) N ;
- u_reg75 SDFHx1_ASAP7_75t_L + PLACED ( 73000 540 ) N ;
- u_reg76 SDFHx1_ASAP7_75t_L + PLACED ( 74000 540 ) N ;
- u_reg77 SDFHx1_ASAP7_75t_L + PLACED ( 75000 540 ) N ;
- u_reg78 SDFHx1_ASAP7_75t_L + PLACED ( 76000 540 ) N ;
- u_reg79 SDFHx1_ASAP7_75t_L + PLACED ( 77000 540 ) N ;
- u_reg80 SDFHx1_ASAP7_75t_L + PLACED ( 78000 540 ) N ;
- u_reg81 SDFHx1_ASAP7_75t_L + PLACED ( 79000 540 ) N ;
- u_reg82 SDFHx1_ASAP7_75t_L + PLACED ( 80000 540 ) N ;
- u_reg83 SDFHx1_ASAP7_75t_L + PLACED ( 81000 540 ) N ;
- u_reg84 SDFHx1_ASAP7_75t_L + PLACED ( 82000 540 ) N ;
- u_reg85 SDFHx1_ASAP7_75t_L + PLACED ( 83000 540 ) N ;
- u_reg86 SDFHx1_ASAP7_75t_L + PLACED ( 84000 540 ) N ;
- u_reg87 SDFHx1_ASAP7_75t_L + PLACED ( 85000 540 ) N ;
- u_reg88 SDFHx1_ASAP7_75t_L + PLACED ( 86000 540 ) N ;
- u_reg89 SDFHx1_ASAP7_75t_L + PLACED ( 87000 540 ) N ;
- u_reg90 SDFHx1_ASAP7_75t_L + PLACED ( 88000 540 ) N ;
- u_reg91 SDFHx1_ASAP7_75t_L + PLACED ( 89000 540 ) N ;
- u_reg92 SDFHx1_ASAP7_75t_L + PLACED ( 90000 540 ) N ;
- u_reg93 SDFHx1_ASAP7_75t_L + PLACED ( 91000 540 ) N ;
- u_reg94 SDFHx1_ASAP7_75t_L + PLACED ( 92000 540 ) N ;
- u_reg95 SDFHx1_ASAP7_75t_L + PLACED ( 93000 540 ) N ;
- u_reg96 SDFHx1_ASAP7_75t_L + PLACED ( 94000 540 ) N ;
- u_reg97 SDFHx1_ASAP7_75t_L + PLACED ( 95000 540 ) N ;
- u_reg98 SDFHx1_ASAP7_75t_L + PLACED ( 96000 540 ) N ;
- u_reg99 SDFHx1_ASAP7_75t_L + PLACED ( 97000 540 ) N ;
- hold0 HB4xp67_ASAP7_75t_R + PLACED ( 98000 540 ) N ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 99000 540 ) N ;
- hold2 HB4xp67_ASAP7_75t_R + PLACED ( 100000 540 ) N ;
- hold3 HB4xp67_ASAP7_75t_R + PLACED ( 101000 540 ) N ;
- hold4 HB4xp67_ASAP7_75t_R + PLACED ( 102000 540 ) N ;
- hold5 HB4xp67_ASAP7_75t_R + PLACED ( 103000 540 ) N ;
- hold6 HB4xp67_ASAP7_75t_R + PLACED ( 104000 540 ) N ;
- hold7 HB4xp67_ASAP7_75t_R + PLACED ( 105000 540 ) N ;
- hold8 HB4xp67_ASAP7_75t_R + PLACED ( 106000 540 ) N ;
- hold9 HB4xp67_ASAP7_75t_R + PLACED ( 107000 540 ) N ;
- hold10 HB4xp67_ASAP7_75t_R + PLACED ( 108000 540 ) N ;
- hold11 HB4xp67_ASAP7_75t_R + PLACED ( 109000 540 ) N ;
- hold12 HB4xp67_ASAP7_75t_R + PLACED ( 110000 540 ) N ;
- hold13 HB4xp67_ASAP7_75t_R + PLACED ( 111000 540 ) N ;
- hold14 HB4xp67_ASAP7_75t_R + PLACED ( 112000 540 ) N ;
- hold15 HB4xp67_ASAP7_75t_R + PLACED ( 113000 540 ) N ;
- hold16 HB4xp67_ASAP7_75t_R + PLACED ( 114000 540 ) N ;
- hold17 HB4xp67_ASAP7_75t_R + PLACED ( 115000 540 ) N ;
- hold18 HB4xp67_ASAP7_75t_R + PLACED ( 116000 540 ) N ;
- hold19 HB4xp67_ASAP7_75t_R + PLACED ( 117000 540 ) N ;
- hold20 HB4xp67_ASAP7_75t_R + PLACED ( 118000 540 ) N ;
- hold21 HB4xp67_ASAP7_75t_R + PLACED ( 119000 540 ) N ;
- hold22 HB4xp67_ASAP7_75t_R + PLACED ( 120000 540 ) N ;
- hold23 HB4xp67_ASAP7_75t_R + PLACED ( 121000 540 ) N ;
- hold24 HB4xp67_ASAP7_75t_R + PLACED ( 122000 540 ) N ;
- hold25 HB4xp67_ASAP7_75t_R + PLACED ( 123000 540 ) N ;
- hold26 HB4xp67_ASAP7_75t_R + PLACED ( 124000 540 ) N ;
- hold27 HB4xp67_ASAP7_75t_R + PLACED ( 125000 540 ) N ;
- hold28 HB4xp67_ASAP7_75t_R + PLACED ( 126000 540 ) N ;
- hold29 HB4xp67_ASAP7_75t_R + PLACED ( 127000 540 ) N ;
- hold30 HB4xp67_ASAP7_75t_R + PLACED ( 128000 540 ) N ;
- hold31 HB4xp67_ASAP7_75t_R + PLACED ( 129000 540 ) N ;
- hold32 HB4xp67_ASAP7_75t_R + PLACED ( 130000 540 ) N ;
- hold33 HB4xp67_ASAP7_75t_R + PLACED ( 131000 540 ) N ;
- hold34 HB4xp67_ASAP7_75t_R + PLACED ( 132000 540 ) N ;
- hold35 HB4xp67_ASAP7_75t_R + PLACED ( 133000 540 ) N ;
- hold36 HB4xp67_ASAP7_75t_R + PLACED ( 134000 540 ) N ;
- hold37 HB4xp67_ASAP7_75t_R + PLACED ( 135000 540 ) N ;
- hold38 HB4xp67_ASAP7_75t_R + PLACED ( 136000 540 ) N ;
- hold39 HB4xp67_ASAP7_75t_R + PLACED ( 137000 540 ) N ;
- hold40 HB4xp67_ASAP7_75t_R + PLACED ( 138000 540 ) N ;
- hold41 HB4xp67_ASAP7_75t_R + PLACED ( 139000 540 ) N ;
- hold42 HB4xp67_ASAP7_75t_R + PLACED ( 140000 540 ) N ;
- hold43 HB4xp67_ASAP7_75t_R + PLACED ( 141000 540 ) N ;
- hold44 HB4xp67_ASAP7_75t_R + PLACED ( 142000 540 ) N ;
- hold45 HB4xp67_ASAP7_75t_R + PLACED ( 143000 540 ) N ;
- hold46 HB4xp67_ASAP7_75t_R + PLACED ( 144000 540 ) N ;
- hold47 HB4xp67_ASAP7_75t_R + PLACED ( 145000 540 ) N ;
- hold48 HB4xp67_ASAP7_75t_R + PLACED ( 146000 540 ) N ;
- hold49 HB4xp67_ASAP7_75t_R + PLACED ( 147000 540 ) N ;
- hold50 HB4xp67_ASAP7_75t_R + PLACED ( 148000 540 ) N ;
- hold51 HB4xp67_ASAP7_75t_R + PLACED ( 149000 540 ) N ;
- hold52 HB4xp67_ASAP7_75t_R + PLACED ( 150000 540 ) N ;
- hold53 HB4xp67_ASAP7_75t_R + PLACED ( 151000 540 ) N ;
- hold54 HB4xp67_ASAP7_75t_R + PLACED ( 152000 540 ) N ;
- hold55 HB4xp67_ASAP7_75t_R + PLACED ( 153000 540 ) N ;
- hold56 HB4xp67_ASAP7_75t_R + PLACED ( 154000 540 ) N ;
- hold57 HB4xp67_ASAP7_75t_R + PLACED ( 155000 540 ) N ;
- hold58 HB4xp67_ASAP7_75t_R + PLACED ( 156000 540 ) N ;
- hold59 HB4xp67_ASAP7_75t_R + PLACED ( 157000 540 ) N ;
- hold60 HB4xp67_ASAP7_75t_R + PLACED ( 158000 540 ) N ;
- hold61 HB4xp67_ASAP7_75t_R + PLACED ( 159000 540 ) N ;
- hold62 HB4xp67_ASAP7_75t_R + PLACED ( 160000 540 ) N ;
- hold63 HB4xp67_ASAP7_75t_R + PLACED ( 161000 540 ) N ;
- hold64 HB4xp67_ASAP7_75t_R + PLACED ( 162000 540 ) N ;
- hold65 HB4xp67_ASAP7_75t_R + PLACED ( 163000 540 ) N ;
- hold66 HB4xp67_ASAP7_75t_R + PLACED ( 164000 540 ) N ;
- hold67 HB4xp67_ASAP7_75t_R + PLACED ( 165000 540 ) N ;
- hold68 HB4xp67_ASAP7_75t_R + PLACED ( 166000 540 ) N ;
- hold69 HB4xp67_ASAP7_75t_R + PLACED ( 167000 540 ) N ;
- hold70 HB4xp67_ASAP7_75t_R + PLACED ( 168000 540 ) N ;
- hold71 HB4xp67_ASAP7_75t_R + PLACED ( 169000 540 ) N ;
- hold72 HB4xp67_ASAP7_75t_R + PLACED ( 170000 540 ) N ;
- hold73 HB4xp67_ASAP7_75t_R + PLACED ( 171000 540 ) N ;
- hold74 HB4xp67_ASAP7_75t_R + PLACED ( 172000 540 ) N ;
- hold75 HB4xp67_ASAP7_75t_R + PLACED ( 173000 540 ) N ;
- hold76 HB4xp67_ASAP7_75t_R + PLACED ( 174000 540 ) N ;
- hold77 HB4xp67_ASAP7_75t_R + PLACED ( 175000 540 ) N ;
- hold78 HB4xp67_ASAP7_75t_R + PLACED ( 176000 540 ) N ;
- hold79 HB4xp67_ASAP7_75t_R + PLACED ( 177000 540 ) N ;
- hold80 HB4xp67_ASAP7_75t_R + PLACED ( 178000 540 ) N ;
- hold81 HB4xp67_ASAP7_75t_R + PLACED ( 179000 540 ) N ;
- hold82 HB4xp67_ASAP7_75t_R + PLACED ( 180000 540 ) N ;
- hold83 HB4xp67_ASAP7_75t_R + PLACED ( 181000 540 ) N ;
- hold84 HB4xp67_ASAP7_75t_R + PLACED ( 182000 540 ) N ;
- hold85 HB4xp67_ASAP7_75t_R + PLACED ( 183000 540 ) N ;
- hold86 HB4xp67_ASAP7_75t_R + PLACED ( 184000 540 ) N ;
- hold87 HB4xp67_ASAP7_75t_R + PLACED ( 185000 540 ) N ;
- hold88 HB4xp67_ASAP7_75t_R + PLACED ( 186000 540 ) N ;
- hold89 HB4xp67_ASAP7_75t_R + PLACED ( 187000 540 ) N ;
- hold90 HB4xp67_ASAP7_75t_R + PLACED ( 188000 540 ) N ;
- hold91 HB4xp67_ASAP7_75t_R + PLACED ( 189000 540 ) N ;
- hold92 HB4xp67_ASAP7_75t_R + PLACED ( 190000 540 ) N ;
- hold93 HB4xp67_ASAP7_75t_R + PLACED ( 191000 540 ) N ;
- hold94 HB4xp67_ASAP7_75t_R + PLACED ( 192000 540 ) N ;
- hold95 HB4xp67_ASAP7_75t_R + PLACED ( 193000 540 ) N ;
- hold96 HB4xp67_ASAP7_75t_R + PLACED ( 194000 540 ) N ;
- hold97 HB4xp67_ASAP7_75t_R + PLACED ( 195000 540 ) N ;
- hold98 HB4xp67_ASAP7_75t_R + PLACED ( 196000 540 ) N ;
- hold99 HB4xp67_ASAP7_75t_R + PLACED ( 197000 540 ) N ;
- hold100 HB4xp67_ASAP7_75t_R + PLACED ( 198000 540 ) N ;
- hold101 HB4xp67_ASAP7_75t_R + PLACED ( 199000 540 ) N ;
- hold102 HB4xp67_ASAP7_75t_R + PLACED ( 200000 540 ) N ;
- hold103 HB4xp67_ASAP7_75t_R + PLACED ( 0 810 ) N ;
- hold104 HB4xp67_ASAP7_75t_R + PLACED ( 1000 810 ) N ;
- hold105 HB4xp67_ASAP7_75t_R + PLACED ( 2000 810 ) N ;
- hold106 HB4xp67_ASAP7_75t_R + PLACED ( 3000 810 ) N ;
- hold107 HB4xp67_ASAP7_75t_R + PLACED ( 4000 810 ) N ;
- hold108 HB4xp67_ASAP7_75t_R + PLACED ( 5000 810 ) N ;
- hold109 HB4xp67_ASAP7_75t_R + PLACED ( 6000 810 ) N ;
- hold110 HB4xp67_ASAP7_75t_R + PLACED ( 7000 810 ) N ;
- hold111 HB4xp67_ASAP7_75t_R + PLACED ( 8000 810 ) N ;
- hold112 HB4xp67_ASAP7_75t_R + PLACED ( 9000 810 ) N ;
- hold113 HB4xp67_ASAP7_75t_R + PLACED ( 10000 810 ) N ;
- hold114 HB4xp67_ASAP7_75t_R + PLACED ( 11000 810 ) N ;
- hold115 HB4xp67_ASAP7_75t_R + PLACED ( 12000 810 ) N ;
- hold116 HB4xp67_ASAP7_75t_R + PLACED ( 13000 810 ) N ;
- hold117 HB4xp67_ASAP7_75t_R + PLACED ( 14000 810 ) N ;
- hold118 HB4xp67_ASAP7_75t_R + PLACED ( 15000 810 ) N ;
- hold119 HB4xp67_ASAP7_75t_R + PLACED ( 16000 810 ) N ;
- hold120 HB4xp67_ASAP7_75t_R + PLACED ( 17000 810 ) N ;
- hold121 HB4xp67_ASAP7_75t_R + PLACED ( 18000 810 ) N ;
- hold122 HB4xp67_ASAP7_75t_R + PLACED ( 19000 810 ) N ;
- hold123 HB4xp67_ASAP7_75t_R + PLACED ( 20000 810 ) N ;
- hold124 HB4xp67_ASAP7_75t_R + PLACED ( 21000 810 ) N ;
- hold125 HB4xp67_ASAP7_75t_R + PLACED ( 22000 810 ) N ;
- hold126 HB4xp67_ASAP7_75t_R + PLACED ( 23000 810 ) N ;
- hold127 HB4xp67_ASAP7_75t_R + PLACED ( 24000 810 ) N ;
- hold128 HB4xp67_ASAP7_75t_R + PLACED ( 25000 810 ) N ;
- hold129 HB4xp67_ASAP7_75t_R + PLACED ( 26000 810 ) N ;
- hold130 HB4xp67_ASAP7_75t_R + PLACED ( 27000 810 ) N ;
- hold131 HB4xp67_ASAP7_75t_R + PLACED ( 28000 810 ) N ;
- hold132 HB4xp67_ASAP7_75t_R + PLACED ( 29000 810 ) N ;
- hold133 HB4xp67_ASAP7_75t_R + PLACED ( 30000 810 ) N ;
- hold134 HB4xp67_ASAP7_75t_R + PLACED ( 31000 810 ) N ;
- hold135 HB4xp67_ASAP7_75t_R + PLACED ( 32000 810 ) N ;
- hold136 HB4xp67_ASAP7_75t_R + PLACED ( 33000 810 ) N ;
- hold137 HB4xp67_ASAP7_75t_R + PLACED ( 34000 810 ) N ;
- hold138 HB4xp67_ASAP7_75t_R + PLACED ( 35000 810 ) N ;
- hold139 HB4xp67_ASAP7_75t_R + PLACED ( 36000 810 ) N ;
- hold140 HB4xp67_ASAP7_75t_R + PLACED ( 37000 810 ) N ;
- hold141 HB4xp67_ASAP7_75t_R + PLACED ( 38000 810 ) N ;
- hold142 HB4xp67_ASAP7_75t_R + PLACED ( 39000 810 ) N ;
- hold143 HB4xp67_ASAP7_75t_R + PLACED ( 40000 810 ) N ;
- hold144 HB4xp67_ASAP7_75t_R + PLACED ( 41000 810 ) N ;
- hold145 HB4xp67_ASAP7_75t_R + PLACED ( 42000 810 ) N ;
- hold146 HB4xp67_ASAP7_75t_R + PLACED ( 43000 810 ) N ;
- hold147 HB4xp67_ASAP7_75t_R + PLACED ( 44000 810 ) N ;
- hold148 HB4xp67_ASAP7_75t_R + PLACED ( 45000 810 ) N ;
- hold149 HB4xp67_ASAP7_75t_R + PLACED ( 46000 810 ) N ;
END COMPONENTS
END DESIGN
