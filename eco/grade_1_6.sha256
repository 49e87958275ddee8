3ee5c50b4eb5cd3ce8f4da004798b135c7ce847ffddc1dc3d8f2e5cad929719f  final.def
e0f80a3a0bd475187e933087b1f69b176b999aaa4b186b749cdcaa4201e9c4bf  final.v
