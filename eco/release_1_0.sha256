eeb06e233a727081ba90b7b284a52ce9c28894c96cf8f3c9e5e54bd90bc327d7  build/flow/final.def
