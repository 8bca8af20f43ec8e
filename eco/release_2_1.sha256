af97e2424a95a59f9bf39e065d975884a7bf133b199899f8326773c85852cedb  final.def
9cd7f0977aac2071f76c45b07f832b7c900dacad99dd41f86799a64ce49d5fc3  final.v
