b1842f24f778c4bdd655cc8cb28cc542aa3a8f4bce05e2d8a7c7e73468c04e97  final.def
86e7ad0c29813a579a88a4b19faca9df360643e7a337d6f1fcbac9b3e644cf7c  final.v
