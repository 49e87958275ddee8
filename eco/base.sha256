de3e5774ace5edcb207965bba5eb8c4172f84853461606868940c988ac3f3c78  final.def
e64eb266cd39467a75d9d01c3d0b336367976914e1507594517c2bf1976989a1  final.v
