087470da20a3f12f667e0008d015272dfefebad0d4fe9c10e033f4c7508462db  final.def
7cfc39663ff6edef8beb8b1f921da3dde42d006619ffbbba5ec45a651970cc1a  final.v
