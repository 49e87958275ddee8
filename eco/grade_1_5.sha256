933e25222962521e76a785a9fc474f8cc9bf331332d72ca6548a83cb40cac62e  final.def
6120774a1606a77aa638128401f5ca105903a2458097edc5ea6d249ac54641f2  final.v
