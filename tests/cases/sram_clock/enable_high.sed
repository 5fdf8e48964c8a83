s/^\( *\.enable *\)(wen),$/\1(1'b1),/
