fd22c397e114ff5084e41f6991e78b5550c927c0fa1ee1f5eee40c4dc37de675  final.v
ccd192c5b46d1c05453d03b8f2e82882bd7a99c4b21fa0bae122f93f5f19ed9b  final.def
