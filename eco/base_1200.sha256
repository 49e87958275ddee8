074576fd121b1e104417657a01f4d1d2913cbf4be0257f0c5857c2309e98268f  final.def
b4eae9c87d381751cec206b76b56066224169396f347b30e54649d48ece11cbf  final.v
