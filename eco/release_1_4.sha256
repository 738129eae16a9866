e27a0581f00058de0e478564164358cdfeb27d674470c31cd4be1c7b34ff53cd  build/ccu_top/final/ccu_top.def
