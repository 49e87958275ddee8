977c4e0901126b8c8cee833564fcda1be153524b44cdae8645bb96403ad7b7bf  final.def
ee44ac338ec5a10e9b1c0e5938eaedd6e8abea52eb1e88892eabd6d73f6d1ce8  final.v
