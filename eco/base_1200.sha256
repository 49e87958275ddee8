9569f42a51685a3a4fd7d26dac972605440d20ca8d51b26b8fb86f3e7892e04e  final.def
828f30ccb448ee17ff0e67302e386b00eede3cdb7fc51eeb336c3673e1da8f5d  final.v
