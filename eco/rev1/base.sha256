7fe272e4371bb333515c0d60a6ded2126b1e3b58c0f5893f1fddc923fc5ba8f3  benguela_sga.def
af54d83b0e9fd3a0116683071472f9fad6c31ff0b2650740e3d344c288b6c4f3  benguela_sga.v
