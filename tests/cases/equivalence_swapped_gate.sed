0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /
