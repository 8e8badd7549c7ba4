-nospecify
