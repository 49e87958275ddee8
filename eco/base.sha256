cd24ab868f08e6942dba4657973b6c65c67957abd7f1de7d8fd6aaeb45f7cd26  final.def
05215be214de1bcc0b453d76d86a70e690059e0e0dd3522395e613f0f708f80e  final.v
