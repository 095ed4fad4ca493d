d70e1668fda5d61c24f945ad1ecffd092770b2f23f475f6a2cf896b15fee9266  release 1.3 routed DEF, build/segura_tq_lp/final.def
