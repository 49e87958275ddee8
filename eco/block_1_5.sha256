ce7199dc27a08954b2c261415dfce2123592044b25b20712a14d16d7b5ad987c  final.def
9972c5c2fc7b95c001490e6d3354781939ee9ab4ea4bffe5502abdb0c4f4e058  final.v
